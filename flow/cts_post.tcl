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

# PORT REGISTERS ONTO BALANCED LEAVES
# The port budgets count from the mean clock arrival, so a register on a port path that the tree
# clocks more than 20 ps off that mean moves to a nearby leaf net whose arrival is nearer it,
# behind the same clock gate (review R5 allows 30 ps, and routing moves arrivals by a few ps).
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set balance_limit 20.0
set balance_reach 30.0

# Late rising arrival of a clock at a pin, slow corner, in ps.
proc late_arrival {pin clock_name} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} continue
    if {$name ne $clock_name || $corner ne "slow"} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return $latest
}

# The clock gate, or the port, at the head of a clock net's buffer chain.
proc clock_head {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match {ICG*} [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# PORT REGISTERS
# Registers that end a path from an input port or start a path to an output port.
set port_instances {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set end [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$end ne "NULL" && $end ne ""} {
    lappend port_instances [[$end getInst] getName]
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
  if {$start ne "NULL" && $start ne ""} {
    lappend port_instances [[$start getInst] getName]
  }
}
set port_instances [lsort -unique $port_instances]

set moved 0
foreach clock_name {clk_mod clk_frm} {
  # Mean over every register of the clock, as the SDC's at_mean_arrival takes it.
  set total 0.0
  set count 0
  set leaf_arrival [dict create]
  set register_arrival [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [late_arrival $pin $clock_name]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
    set db_pin [sta::sta_to_db_pin $pin]
    dict set register_arrival [[$db_pin getInst] getName] $arrival
    dict set leaf_arrival [[$db_pin getNet] getName] $arrival
  }
  if {!$count} {
    error "port_balance: no clock arrival at any register of $clock_name"
  }
  set mean [expr {$total / $count}]

  foreach name $port_instances {
    if {![dict exists $register_arrival $name]} continue
    set arrival [dict get $register_arrival $name]
    if {abs($arrival - $mean) <= $balance_limit} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      error "port_balance: no register $name with a clock pin in the database"
    }
    set clock_pin [$inst findITerm CLK]

    set own_net [$clock_pin getNet]
    set head [clock_head $own_net]
    set here [inst_center $inst]
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    dict for {leaf leaf_time} $leaf_arrival {
      if {abs($leaf_time - $mean) >= $best_error - 5.0} continue
      set net [$block findNet $leaf]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} continue
      set there [inst_center $driver]
      set distance [expr {(abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])) / $dbu}]
      if {$distance > $balance_reach || [clock_head $net] ne $head} continue
      set best $net
      set best_error [expr {abs($leaf_time - $mean)}]
    }
    if {$best eq ""} {
      puts [format "port_balance: %s at %+.1f ps from the %s mean, no leaf within %.0f um is nearer" $name [expr {$arrival - $mean}] $clock_name $balance_reach]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "port_balance: %s from %+.1f ps to about %+.1f ps of the %s mean, on %s" $name [expr {$arrival - $mean}] \
      [expr {[dict get $leaf_arrival [$best getName]] - $mean}] $clock_name [$best getName]]
  }
}
puts "port_balance: [llength $port_instances] port registers, $moved moved"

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
