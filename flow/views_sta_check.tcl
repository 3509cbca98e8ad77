# DESIGN
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
suppress_msg 1212
source $::env(VIEWS_KIT)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design goldenrod_cfr
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "views: %s %s read back in sta, %d cells, %d nets, %d ports, setup %.1f ps, hold %.1f ps" \
  $mode $corner [llength [get_cells *]] [llength [get_nets *]] [llength [get_ports *]] $setup $hold]

# AGAINST THE WRITING SESSION
set channel [open $::env(VIEWS_SLACK)]
lassign [read $channel] written_setup written_hold
close $channel
set tolerance 0.5   ;# ps
if {abs($setup - $written_setup) > $tolerance || abs($hold - $written_hold) > $tolerance} {
  puts [format "views: sta FAIL %s %s slack %.1f / %.1f ps, the writing session had %.1f / %.1f ps" \
    $mode $corner $setup $hold $written_setup $written_hold]
  exit 1
}
