#!/bin/bash
# Stand-alone estimate of the fold's merge and blend stages at SS, before placement: the blend
# forms of one half-lane are proved equal, then mapped as flow/synth.tcl maps the design (its synth
# options, extra adder map, dont-use list and ABC script) onto one Vt of the kit, and OpenSTA reads
# the worst flop-to-flop path. SOURCE names another merge stage file to prove.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_file=$(realpath "${SOURCE:-$here/merge_stage.sv}")
work=${WORK:-build/eco/merge_timing}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libs=$platform/lib/NLDM
mkdir -p "$work"
cd "$work"

# SAME TEXT AS THE PATCH
# The carry-save form here must be the patch's blend, from its step loop to its select.
blend_text() {
  sed -n '/for (genvar step/,/endcase/p' | sed -e 's#//.*##' -e 's/^[+ ]*//' -e '/^$/d'
}
if [ -z "$(blend_text < "$source_file")" ] || \
   ! diff <(blend_text < "$source_file") <(grep '^+' "$root/eco/adaptation_step.patch" | blend_text) > /dev/null; then
  echo "FAIL  the carry-save form in $source_file is not the blend of eco/adaptation_step.patch"
  exit 1
fi
echo "carry-save form is the patch's blend"

# LANES WITHOUT A COUNT
# out_data holds c for such a lane when the blend runs, so every form must give c from c and c.
for form in 0 1 2; do
  yosys -q -l prove_same$form.log -p "read_slang $source_file -G FORM=$form --top blend_same; \
    proc; flatten; opt; sat -verify -prove same 1 -show-ports blend_same" > /dev/null 2>&1 || {
    echo "FAIL  form $form changes c when f = c, see $work/prove_same$form.log"
    exit 1
  }
  if ! grep -q "SAT proof finished - no model found: SUCCESS" prove_same$form.log; then
    echo "FAIL  form $form: no proof in $work/prove_same$form.log"
    exit 1
  fi
done
echo "every form keeps c when f = c"

# EQUAL FORMS
# The one-chain form is the reference, being the form that the model test checks against the
# specification's formula.
for form in 0 2; do
  yosys -q -l prove_form$form.log -p "read_slang $source_file -G FORM=1 --top blend_half; \
    rename blend_half reference; \
    read_slang $source_file -G FORM=$form --top blend_half; \
    proc; opt_clean; miter -equiv -flatten -make_assert reference blend_half miter; \
    hierarchy -top miter; flatten; opt; sat -verify -prove-asserts -show-ports miter" > /dev/null 2>&1 || {
    echo "FAIL  form $form differs from the one-chain form, see $work/prove_form$form.log"
    exit 1
  }
  if ! grep -q "SAT proof finished - no model found: SUCCESS" prove_form$form.log; then
    echo "FAIL  form $form: no proof in $work/prove_form$form.log"
    exit 1
  fi
  echo "form $form equals the one-chain form for every input"
done

# KIT SETTINGS
tclsh "$root/flow/tech_setup.tcl" "$platform" tech LVT > /dev/null
dont_use=$(sed -n 's/^TECH_DONT_USE_CELLS = //p' tech/tech.mk)
if [ -z "$dont_use" ]; then
  echo "FAIL  no dont-use list in $work/tech/tech.mk"
  exit 1
fi
dont_use_args=$(for pattern in $dont_use; do printf -- '-dont_use %s ' "$pattern"; done)
driver=$(sed -n 's/^export ABC_DRIVER_CELL *?= *//p' "$platform/config.mk")
load=$(sed -n 's/^export ABC_LOAD_IN_FF *= *//p' "$platform/config.mk")
synth_args=$(sed -n 's/^export SYNTH_ARGS = //p' "$root/flow/config.mk")
period=1000

for vt in LVT SLVT; do
  tag=$(case $vt in LVT) echo L ;; RVT) echo R ;; SLVT) echo SL ;; esac)
  for group in AO INVBUF OA SIMPLE; do
    zcat "$libs"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz > ${group}_${vt}.lib
  done
  cp "$libs"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib SEQ_${vt}.lib
  lib_files="AO_${vt}.lib INVBUF_${vt}.lib OA_${vt}.lib SIMPLE_${vt}.lib SEQ_${vt}.lib"
  liberty=$(for file in $lib_files; do printf -- '-liberty %s ' "$file"; done)
  echo "set_driving_cell ${driver/\$(PRIMARY_VT_TAG)/$tag}" > abc_$vt.constr
  echo "set_load $load" >> abc_$vt.constr

  for form in 0 1 2; do
    name=${vt}_form$form
    yosys -q -l synth_$name.log -p "read_liberty -overwrite -setattr liberty_cell -lib $lib_files; \
      read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $lib_files; \
      read_slang $source_file -G FORM=$form --top merge_stage; hierarchy -check -top merge_stage; \
      synth -flatten -run :fine $synth_args -extra-map $flow_home/platforms/common/lcu_kogge_stone.v; \
      synth -top merge_stage -run fine: $synth_args -extra-map $flow_home/platforms/common/lcu_kogge_stone.v; \
      opt -purge; dfflibmap $liberty $dont_use_args; opt; setundef -zero; \
      abc -script $flow_home/scripts/abc_area.script $liberty $dont_use_args -constr abc_$vt.constr -D $period; \
      opt_clean -purge; stat $liberty; write_verilog -noattr $name.v" > /dev/null
    {
      echo "foreach group {AO INVBUF OA SIMPLE SEQ} { read_liberty \${group}_${vt}.lib }"
      echo "read_verilog $name.v"
      echo "link_design merge_stage"
      echo "create_clock -period $period -name clk [get_ports clk]"
      echo "set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]"
      echo "report_checks -path_delay max -digits 1"
    } > sta_$name.tcl
    sta -no_init -exit sta_$name.tcl > sta_$name.log 2>&1
    arrival=$(awk '/data arrival time/ { print $1; exit }' sta_$name.log)
    slack=$(awk '/slack/ { print $1; exit }' sta_$name.log)
    # Gates in the data path: every cell output after the launching flop's.
    depth=$(awk '/data arrival time/ { exit } /\(.*ASAP7_75t_/ { cells++ } END { print cells - 1 }' sta_$name.log)
    cells=$(awk '/ cells$/ { value = $1 } END { print value }' synth_$name.log)
    if [ -z "$arrival" ] || [ -z "$slack" ] || [ "$depth" -lt 1 ] || [ -z "$cells" ]; then
      echo "FAIL  $name: no path or cell count in $work/sta_$name.log or $work/synth_$name.log"
      exit 1
    fi
    form_name=$(case $form in 0) echo carry-save ;; 1) echo one-chain ;; 2) echo literal ;; esac)
    echo "$vt SS $form_name: arrival $arrival ps, slack $slack ps at 1.0 ns, $depth gates, $cells cells"
  done
done
