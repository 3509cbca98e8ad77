#!/bin/bash
# Stand-alone estimate of the fold's merge stage at SS, before placement: Yosys and ABC map one
# half-lane in each form onto one Vt of the kit, and OpenSTA reads the worst flop-to-flop path.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${WORK:-build/eco/merge_timing}
libs=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
mkdir -p "$work"
cd "$work"

for vt in LVT RVT; do
  for group in AO INVBUF OA SIMPLE; do
    zcat "$libs"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz > ${group}_${vt}.lib
  done
  cp "$libs"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib SEQ_${vt}.lib
  liberty="-liberty AO_${vt}.lib -liberty INVBUF_${vt}.lib -liberty OA_${vt}.lib -liberty SIMPLE_${vt}.lib -liberty SEQ_${vt}.lib"

  for literal in 0 1; do
    name=${vt}_literal${literal}
    yosys -q -l synth_$name.log -p "read_slang $here/merge_stage.sv -G LITERAL=$literal --top merge_stage; \
      synth -top merge_stage -flatten; dfflibmap -liberty SEQ_${vt}.lib; abc -D 1000 $liberty; opt_clean; \
      write_verilog -noattr $name.v" > /dev/null
    {
      echo "foreach group {AO INVBUF OA SIMPLE SEQ} { read_liberty \${group}_${vt}.lib }"
      echo "read_verilog $name.v"
      echo "link_design merge_stage"
      echo "create_clock -period 1000 -name clk [get_ports clk]"
      echo "set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]"
      echo "report_checks -path_delay max -digits 1"
    } > sta_$name.tcl
    sta -no_init -exit sta_$name.tcl > sta_$name.log 2>&1
    arrival=$(awk '/data arrival time/ { print $1; exit }' sta_$name.log)
    slack=$(awk '/slack/ { print $1; exit }' sta_$name.log)
    if [ -z "$arrival" ] || [ -z "$slack" ]; then
      echo "FAIL  $name: no path in $work/sta_$name.log"
      exit 1
    fi
    form=$([ $literal = 1 ] && echo literal || echo one-chain)
    echo "$vt SS $form: arrival $arrival ps, slack $slack ps at 1.0 ns"
  done
done
