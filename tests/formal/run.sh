#!/bin/bash
# Usage: tests/formal/run.sh [ready_reset|fold_start|reset_line]...
# Proofs on the mutants that survive signoff's mutant check. Each proof builds the mutant
# from the RTL as signoff draws it, and a bad variant that must fail. A proof passes only when
# its prove task passes and its bad task fails.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/formal}

# NAME FILE MODULE ORIGINAL_LINE MUTANT_LINE BAD_FROM BAD_TO
mutate() {
  local name=$1 file=$2 module=$3 original=$4 mutant=$5 bad_from=$6 bad_to=$7
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work/mutant" "$work/mutant_bad"
  if [[ $(grep -cxF -- "$original" "$root/$file") != 1 ]]; then
    echo "$name: the mutated line is not found once in $file"
    return 2
  fi
  python3 - "$root/$file" "$module" "$original" "$mutant" "$bad_from" "$bad_to" "$work" <<'PY'
import sys
path, module, original, mutant, bad_from, bad_to, work = sys.argv[1:]
text = open(path).read()
renamed = text.replace(f"module {module}\n", f"module {module}_mutant\n", 1)
assert renamed != text, "module line not found"
made = renamed.replace(original + "\n", mutant + "\n", 1)
assert made != renamed, "mutated line not found"
bad = made.replace(bad_from + "\n", bad_to + "\n", 1)
assert bad != made, "line of the bad variant not found"
open(f"{work}/mutant/{module}_mutant.sv", "w").write(made)
open(f"{work}/mutant_bad/{module}_mutant.sv", "w").write(bad)
PY
}

prove() {
  local name=$1 work=$build/$1
  cp "$here/$name.sby" "$here/${name}_miter.sv" "$here/icg_model.sv" "$here/fakeram_stub.sv" "$work/"
  cd "$work"
  sed -e "s#\.\./\.\./rtl/#$root/rtl/#" "$name.sby" > "${name}_run.sby"
  local start=$SECONDS task verdict ok=0
  local tasks
  tasks=$(sed -n '/^\[tasks\]/,/^$/p' "$name.sby" | sed '1d;/^$/d' | awk '{print $1}')

  # The prove tasks run side by side, then the bad task. Each task gets its own copy
  # of the .sby file, because tasks of one file share a status database.
  for task in $tasks; do
    cp "${name}_run.sby" "${name}_$task.sby"
    [[ $task == bad ]] && continue
    sby -f "${name}_$task.sby" "$task" > "$task.log" 2>&1 &
  done
  wait
  sby -f "${name}_bad.sby" bad > bad.log 2>&1
  for task in $tasks; do
    verdict=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$task.log" | tail -1)
    echo "$name $task: ${verdict:-gave no verdict}"
    if [[ $task == bad ]]; then
      # The witness converter of this Yosys crashes on the trace of reset_line's bad task after
      # the engine has found it, so the engine's own FAIL counts as well.
      engine=$(grep -o "engine_0 ([a-z0-9 ]*) returned [A-Z]*" "$task.log" | tail -1)
      echo "$name $task engine: ${engine:-gave no verdict}"
      [[ "$verdict" == "DONE (FAIL, rc=2)" || "$engine" == *"returned FAIL" ]] || ok=1
    else
      [[ "$verdict" == "DONE (PASS, rc=0)" ]] || ok=1
    fi
  done
  echo "$name: $((SECONDS - start)) s, logs in $work"
  return $ok
}

status=0
for name in "${@:-ready_reset fold_start reset_line}"; do
  for one in $name; do
    case $one in
      ready_reset)
        # The bad variant also lets a beat into the buffer while it is held.
        mutate ready_reset rtl/cfr_cfg_check.sv cfr_cfg_check \
          "  assign config_ready = ~buffer_busy & ~rst;" \
          "  assign config_ready = ~buffer_busy & 1'b1;" \
          "  assign config_ready = ~buffer_busy & 1'b1;" \
          "  assign config_ready = 1'b1;" || { status=1; continue; }
        ;;
      fold_start)
        # The bad variant also forgets a write in the last stage, so it may start early.
        mutate fold_start rtl/cfr_centroid.sv cfr_centroid \
          "    if (stage1_valid && last_pair != active_pair) begin" \
          "    if (stage1_valid && last_pair != 1'b0) begin" \
          "    if (stage3_valid && stage3_pair != active_pair) begin" \
          "    if (1'b0) begin" || { status=1; continue; }
        ;;
      reset_line)
        # The bad variant also marks three instants as present in reset, so the first beat
        # reads the line before the reset value of position 7 has left it.
        mutate reset_line rtl/cfr_matched.sv cfr_matched \
          "        error_i[position] <= '0;" \
          "        error_i[position] <= position == 7 ? 16'h0004 : '0;" \
          "      symbol_present <= '0;" \
          "      symbol_present <= '1;" || { status=1; continue; }
        ;;
      *)
        echo "unknown proof $one"
        status=1
        continue
        ;;
    esac
    (prove "$one") || status=1
  done
done
exit $status
