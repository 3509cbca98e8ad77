# POST_GLOBAL_ROUTE_TCL: what decides whether detailed routing is worth starting.
set grt_report [file join $::env(REPORTS_DIR) grt_summary.txt]
set channel [open $grt_report w]
puts $channel "setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
close $channel
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
