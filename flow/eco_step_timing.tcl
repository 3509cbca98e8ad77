source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DATABASE) $::env(TIMING_SDC)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
unset_case_analysis [get_ports scan_en]
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# ENDPOINTS OF THE PATCH
# The changed registers' D pins, and the new registers' D and scan inputs where they exist.
set endpoints {}
foreach line [split [read [open $::env(ECO_PLAN)]] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    endpoint { lappend endpoints [list changed [lindex $words 2]/[lindex $words 3]] }
    register {
      lappend endpoints [list new [lindex $words 1]/D]
      lappend endpoints [list new_scan [lindex $words 1]/SI]
    }
  }
}

set out [open $::env(TIMING_REPORT) w]
puts $out "# group pin setup_ps hold_ps (worst of both corners, $::env(TIMING_LABEL))"
foreach group {changed new new_scan} {
  set worst_setup($group) ""
  set worst_hold($group) ""
  set count($group) 0
}
foreach entry $endpoints {
  lassign $entry group name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts $out "$group $name absent absent"
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $out [format "%s %s %.1f %.1f" $group $name $setup $hold]
  incr count($group)
  if {$worst_setup($group) eq "" || $setup < $worst_setup($group)} {
    set worst_setup($group) $setup
  }
  if {$worst_hold($group) eq "" || $hold < $worst_hold($group)} {
    set worst_hold($group) $hold
  }
}
foreach group {changed new new_scan} {
  if {$count($group)} {
    puts $out [format "worst %s %d pins setup %.1f ps hold %.1f ps" $group $count($group) $worst_setup($group) $worst_hold($group)]
  } else {
    puts $out "worst $group 0 pins"
  }
}
puts $out [format "design setup %.1f ps hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
