set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
suppress_message STA 1212
source $::env(VIEWS_KIT)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# MODE CONSTRAINTS
# Read as sign-off reads them, with the tree built, so each port budget is resolved to the register
# nearest the mean clock arrival at this corner.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)

set channel [open [file rootname $::env(VIEWS_SDC_OUT)]_slack.txt w]
puts $channel [format "%.2f %.2f" $setup $hold]
close $channel
puts [format "views: %s %s SDC written, setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
