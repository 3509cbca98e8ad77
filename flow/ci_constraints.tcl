source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
set failures {}

# CONSTRAINTS
# The committed SDC is read as written, so a name that matches nothing shows here.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {not found|matches no|No such} $line]} {
    lappend failures "SDC: [string trim $line]"
  }
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^Warning: There (is|are) [0-9]+ } $line]} {
    lappend failures "check_setup: [string trim $line]"
  }
}

report_worst_slack -max
report_tns

# RESULT
foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 941 "timing check: [llength $failures] failures"
}
puts "timing check: constraints match and every endpoint is constrained"
