#!/bin/bash
# Fold length at the full rate and the order of blend and shadow write, measured by a probe bound
# into a patched source tree and run on the bench's cases. TREE is the tree (build/eco/src by
# default), RUNS the bench runs, CELL_LIB the clock-gate model, and ONE_CYCLE_MERGE=1 builds a
# tree without the blend's cycle.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
tree=${TREE:-build/eco/src}
work=${WORK:-build/eco/fold_length}
cell_models=${CELL_LIB:-/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
runs=${RUNS:-workload one_context fold_flag}
mkdir -p "$work"

if [ ! -f "$tree/design.json" ]; then
  echo "FAIL  no design.json in $tree"
  exit 1
fi
rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$tree/design.json" \
  | sed "s#build/eco/src/#$tree/#g")
defines=""
if [ "${ONE_CYCLE_MERGE:-0}" = 1 ]; then
  defines="+define+ONE_CYCLE_MERGE"
fi

# BUILD
verilator --binary --timing -j "${NUM_CORES:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $defines \
  --top-module goldenrod_cfr_tb --Mdir "$work/obj_dir" \
  $rtl_files "$cell_models" "$tree"/sim/*.sv "$here/fold_probe.sv" "$here/bind.sv" "$tree/tb/goldenrod_cfr_tb.sv" \
  > "$work/build.log" 2>&1 || {
  echo "FAIL  the probe bench did not build, see $work/build.log"
  exit 1
}

# RUNS
status=0
for run in $runs; do
  log=$work/$run.log
  "$work/obj_dir/Vgoldenrod_cfr_tb" +test=$run +cases="$tree/tests/cases" +period_ns=1.0 > "$log" 2>&1 || true
  if grep -q "^PROBE FAIL" "$log"; then
    echo "FAIL  $run: $(grep -m 1 '^PROBE FAIL' "$log" | cut -c 12-)"
    status=1
    continue
  fi
  if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "FAIL  $run: the bench did not pass, see $log"
    status=1
    continue
  fi
  folds=$(grep -c "^PROBE fold " "$log" || true)
  if [ "$folds" -eq 0 ]; then
    echo "$run: no completed fold"
    continue
  fi
  longest=$(awk '/^PROBE fold / { if ($3 > most) most = $3 } END { print most }' "$log")
  from_swap=$(awk '/^PROBE fold / { if ($7 > most) most = $7 } END { print most }' "$log")
  gap=$(awk '/^PROBE next swap / { if (least == "" || $4 < least) least = $4 } END { print (least == "" ? "none" : least) }' "$log")
  echo "$run: $folds folds, longest $longest cycles from fold_start and $from_swap from the swap, least gap to the next swap $gap cycles"
done
exit $status
