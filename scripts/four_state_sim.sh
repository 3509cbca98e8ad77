#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK=${WORK:-$ROOT/build/four_state}
CELL_LIB=${CELL_LIB:-/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
SIM_TIMEOUT=${SIM_TIMEOUT:-300}

usage() {
  cat <<'EOF'
Four-state reset check of goldenrod_cfr in Icarus Verilog.

  scripts/four_state_sim.sh [--break status|ready|line] [CASE ...]

CASE names a folder of tests/cases whose configuration prefix and label beats drive the
run (default: reset_both and fold_flag). WORK (default build/four_state) takes the
compiled model, logs and any broken RTL copy. CELL_LIB names the clock-gate model and
SIM_TIMEOUT the limit of each run in seconds (300). --break compiles a copy of rtl/ in
WORK with one reset taken out, to show that the check fails:
  status  sts_underflow's port flop loses its reset (seen while rst_mod_n is held)
  ready   beat_valid of cfr_frm_ingress loses its reset (frm_tready, clk_frm)
  line    line_present of cfr_interp loses its reset (smp_valid, clk_mod); only the run
          with the reset trees asserted from the start sees it
EOF
}

BREAK=
CASES=()
while [ $# -gt 0 ]; do
  case $1 in
    --break) [ $# -ge 2 ] || { usage; exit 1; }; BREAK=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) CASES+=("$1"); shift ;;
  esac
done
[ ${#CASES[@]} -gt 0 ] || CASES=(reset_both fold_flag)

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || { echo "FOUR-STATE FAIL: $tool not found"; exit 1; }
done
[ -f "$CELL_LIB" ] || { echo "FOUR-STATE FAIL: no clock-gate model at $CELL_LIB"; exit 1; }
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)
cd "$ROOT"

# RTL SOURCE
RTL_DIR=rtl
if [ -n "$BREAK" ]; then
  RTL_DIR=$WORK/rtl_broken_$BREAK
  rm -rf "$RTL_DIR"
  cp -r rtl "$RTL_DIR"
  case $BREAK in
    status)
      file=goldenrod_cfr.sv
      sed -i "/sts_underflow <= 1'b0;/d" "$RTL_DIR/$file" ;;
    ready)
      file=cfr_frm_ingress.sv
      sed -i '/if (rst) begin/{n;/beat_valid <= 1.b0;/d}' "$RTL_DIR/$file" ;;
    line)
      file=cfr_interp.sv
      sed -i "/line_present <= '0;/d" "$RTL_DIR/$file" ;;
    *) echo "FOUR-STATE FAIL: unknown break $BREAK"; exit 1 ;;
  esac
  if cmp -s rtl/$file "$RTL_DIR/$file"; then
    echo "FOUR-STATE FAIL: break $BREAK changed nothing in $file"
    exit 1
  fi
  echo "FOUR-STATE broken copy in $RTL_DIR:"
  diff rtl/$file "$RTL_DIR/$file" || true
fi

# COMPILE
# Icarus reads the RTL as it is. Its "sorry" notes on constant selects in always_comb only
# widen sensitivity lists, and those on ifnone paths concern the cell's specify block.
SOURCES=("$RTL_DIR/cfr_pkg.sv" tb/four_state_tb.sv)
for file in "$RTL_DIR"/*.sv; do
  [ "$(basename "$file")" = cfr_pkg.sv ] || SOURCES+=("$file")
done
SOURCES+=(sim/*.sv "$CELL_LIB")

MODEL=$WORK/four_state${BREAK:+_$BREAK}.vvp
COMPILE_LOG=$WORK/compile${BREAK:+_$BREAK}.log
if ! iverilog -g2012 -o "$MODEL" -s four_state_tb "${SOURCES[@]}" > "$COMPILE_LOG" 2>&1; then
  cat "$COMPILE_LOG"
  echo "FOUR-STATE FAIL: compile (log $COMPILE_LOG)"
  exit 1
fi
notes=$(grep -c "sorry:" "$COMPILE_LOG" || true)
others=$(grep -v "sorry:" "$COMPILE_LOG" || true)
if [ -n "$others" ]; then
  echo "$others"
  echo "FOUR-STATE FAIL: compile messages other than the known notes"
  exit 1
fi
echo "FOUR-STATE compiled ${#SOURCES[@]} files with iverilog -g2012 ($notes sorry notes)"

# RUN
# Each folder runs twice: reset trees unknown at power-up, then asserted from the start.
status=0
for name in "${CASES[@]}"; do
  if [ ! -f tests/cases/$name/frm.hex ]; then
    echo "FOUR-STATE $name FAIL: no tests/cases/$name/frm.hex"
    status=1
    continue
  fi
  for mode in unknown asserted; do
    label=$name
    args=(+case=tests/cases/$name)
    if [ $mode = asserted ]; then
      label=$name/asserted
      args+=(+reset_asserted)
    fi
    log=$WORK/${name}_${mode}${BREAK:+_$BREAK}.log
    rc=0
    timeout "$SIM_TIMEOUT" vvp -n "$MODEL" "${args[@]}" > "$log" 2>&1 || rc=$?
    grep -m 10 "^ERROR" "$log" || true
    grep -E "^(FOUR-STATE|  )" "$log" | grep -v "^FOUR-STATE case file" || true
    passes=$(grep -cE "^FOUR-STATE $label [a-z_]+: PASS" "$log" || true)
    if [ $rc -ne 0 ]; then
      echo "FOUR-STATE $label FAIL: vvp exit status $rc (124 is the $SIM_TIMEOUT s time-out), log $log"
      status=1
    elif ! grep -q "^FOUR-STATE $label DONE PASS" "$log" || [ "$passes" -ne 3 ] \
         || grep -qE "^ERROR|FAIL" "$log"; then
      echo "FOUR-STATE $label FAIL: $passes of 3 cases pass, log $log"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "FOUR-STATE PASS: ${CASES[*]}"
else
  echo "FOUR-STATE FAIL${BREAK:+ (break $BREAK)}"
fi
exit $status
