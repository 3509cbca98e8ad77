# POST_CTS_TCL: SRAM clock pins onto the register tree, then the port budgets and timing repair.

# CLOCK TREE WALK
# The nets of one clock's buffer tree below its port, up to the registers and clock gates. A clock
# gate ends the walk, so an SRAM never lands behind a gate that its registers' enable closes.
proc tree_nets {root_name} {
  set block [ord::get_db_block]
  set todo [list [$block findNet $root_name]]
  set nets {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match {BUF*} $master] && ![string match {CKINV*} $master] && ![string match {INV*} $master]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $nets
}

# A leaf net drives register clock pins directly.
proc leaf_nets {nets} {
  set leaves {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ([string match {*DFF*} $master] || [string match {SDF*} $master])} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name mterm_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $mterm_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  if {![info exists leaves($root_name)]} { set leaves($root_name) [leaf_nets [tree_nets $root_name]] }
  foreach net $leaves($root_name) {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts_post: no leaf net of $root_name for $inst_name/$mterm_name" }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, driver %.1f um away" $inst_name $mterm_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# SCAN ORDER BY LEAF
source [file join [file dirname [info script]] scan_reorder.tcl]

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
# The flow leaves the scan enable free, so that shift paths get hold repair along with mission paths;
# sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
