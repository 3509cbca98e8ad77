# Worst paths into the fold's merge-stage registers of a whole synthesized netlist, at SS with the
# flow's SDC and no wires: the worst of all, the slot select's from merge_word, and the blend's
# from out_data and its copy of the shadow word. NETLIST and SDC name the synthesis results to read.
set platform_dir /opt/orfs/flow/platforms/asap7
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
link_design goldenrod_cfr
read_sdc $::env(SDC)

set endpoints [get_pins -quiet {fold_cor_data[*]_reg/D}]
if {[llength $endpoints] != 128} {
  puts "FAIL  [llength $endpoints] merge-stage endpoints found, 128 expected"
  exit 1
}
puts "PATH worst"
report_checks -to $endpoints -path_delay max -digits 1 -format full_clock_expanded

puts "PATH select"
report_checks -from [get_cells {u_fold.merge_word[*]_reg}] -to $endpoints -path_delay max -digits 1 \
  -format full_clock_expanded

set copies [get_cells -quiet {u_fold.old_data[*]_reg}]
if {[llength $copies] != 128} {
  puts "FAIL  [llength $copies] shadow copy registers found, 128 expected"
  exit 1
}
puts "PATH blend"
report_checks -from [concat [get_cells {fold_cor_data[*]_reg}] $copies] -to $endpoints \
  -path_delay max -digits 1 -format full_clock_expanded
