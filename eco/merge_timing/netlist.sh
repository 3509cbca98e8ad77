#!/bin/bash
# Worst merge-stage paths of whole-design syntheses by the project's flow, at SS with no wires.
# Each argument is an ORFS results folder holding 1_2_yosys.v and 1_synth.sdc.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${WORK:-build/eco/merge_timing}
mkdir -p "$work"

# Figures of one report section of the STA log: arrival, slack and gates after the launching flop.
path_figures() {
  awk -v section="$1" '
    /^PATH / { inside = ($2 == section); next }
    !inside { next }
    /data arrival time/ && arrival == "" { arrival = $1; counting = 0 }
    /^Startpoint:/ && arrival == "" { counting = 1 }
    counting && /\(.*ASAP7_75t_/ { cells++ }
    /slack \(/ && slack == "" { slack = $1 }
    END { if (arrival != "" && slack != "" && cells > 1) print arrival, slack, cells - 1 }
  ' "$2"
}

status=0
for results in "$@"; do
  name=$(basename "$results")
  log=$work/netlist_$name.log
  NETLIST=$results/1_2_yosys.v SDC=$results/1_synth.sdc \
    sta -no_init -exit "$here/netlist.tcl" > "$log" 2>&1 || true
  worst=$(path_figures worst "$log")
  select=$(path_figures select "$log")
  blend=$(path_figures blend "$log")
  cells=$(awk '/ cells$/ { print $1; exit }' "${results/\/results\//\/reports\/}/synth_stat.txt" 2>/dev/null || true)
  if [ -z "$worst" ] || [ -z "$select" ] || [ -z "$cells" ]; then
    echo "FAIL  $name: no merge-stage path or cell count, see $log"
    status=1
    continue
  fi
  if [ -z "$blend" ]; then
    echo "FAIL  $name: no blend stage from out_data and the shadow copy, see $log"
    status=1
    continue
  fi
  read -r arrival slack depth <<< "$worst"
  echo "$name: worst arrival $arrival ps, slack $slack ps, $depth gates from the launching flop, $cells cells in the design"
  read -r arrival slack depth <<< "$select"
  echo "$name: slot select arrival $arrival ps, slack $slack ps, $depth gates from the launching flop"
  read -r arrival slack depth <<< "$blend"
  echo "$name: blend stage arrival $arrival ps, slack $slack ps, $depth gates from the launching flop"
done
exit $status
