#!/bin/bash
# Worst merge-stage path of whole-design syntheses by the project's flow, at SS with no wires.
# Each argument is an ORFS results folder holding 1_2_yosys.v and 1_synth.sdc.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${WORK:-build/eco/merge_timing}
mkdir -p "$work"

status=0
for results in "$@"; do
  name=$(basename "$results")
  log=$work/netlist_$name.log
  NETLIST=$results/1_2_yosys.v SDC=$results/1_synth.sdc \
    sta -no_init -exit "$here/netlist.tcl" > "$log" 2>&1 || true
  arrival=$(awk '/data arrival time/ { print $1; exit }' "$log")
  slack=$(awk '/slack \(/ { print $1; exit }' "$log")
  depth=$(awk '/data arrival time/ { exit } /\(.*ASAP7_75t_/ { cells++ } END { print cells - 1 }' "$log")
  cells=$(awk '/ cells$/ { print $1; exit }' "${results/\/results\//\/reports\/}/synth_stat.txt" 2>/dev/null || true)
  if [ -z "$arrival" ] || [ -z "$slack" ] || [ "$depth" -lt 1 ] || [ -z "$cells" ]; then
    echo "FAIL  $name: no merge-stage path or cell count, see $log"
    status=1
    continue
  fi
  echo "$name: arrival $arrival ps, slack $slack ps, $depth gates from the launching flop, $cells cells in the design"
done
exit $status
