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

# OWN CLOCK BUFFERS
# A moved port register more than 12 um from its leaf driver gets a BUFx4 of its own beside it,
# since the long branch alone broke the 60 ps clock slew limit at TT (run 06b, 70.3 ps at 30 um).
set ::gate_buffer BUFx4_ASAP7_75t_L
set direct_reach 12.0

# A clock buffer placed at (x, y) between a load pin and the net that drove it.
proc clock_buffer {name load x y {master_name ""}} {
  if {$master_name eq ""} { set master_name $::gate_buffer }
  set block [ord::get_db_block]
  set driven [$load getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $load disconnect
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $load connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# FAR LEAVES ONTO NEAR PARENTS
# The tree builder can hang a leaf buffer on a branch whose driver is far away: in the trial of hold
# repair at placement on run 08's placement, one clk_mod branch ran 127 um north through a wire
# buffer to a leaf of 17 registers (the reset capture and stage registers among them), which were
# clocked 60 ps after the mean, and the clock's skew rose from 42 to 91 ps at SS. A leaf buffer of a
# clock's own tree whose input is clocked more than 20 ps after the median of its siblings moves to
# the nearest pin, within 40 um, of another net one level above the leaves whose arrival there is
# nearer that median. A buffer that is left driving nothing is removed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set far_limit 20.0
set far_reach 40.0

proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || ![string is double $time]} { return "" }
  return $time
}

proc root_net_name {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set far_moved 0
set emptied {}
foreach port {clk_mod clk_frm} {
  set leaf_inputs {}
  set parent_nets {}
  foreach net [leaf_nets [tree_nets [[root_net_name $port] getName]]] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set time [pin_arrival $input]
    if {$time eq ""} continue
    lappend leaf_inputs [list $input $time]
    if {[$input getNet] ni $parent_nets} { lappend parent_nets [$input getNet] }
  }
  if {[llength $leaf_inputs] < 3} continue
  set times [lsort -real [lmap entry $leaf_inputs {lindex $entry 1}]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  foreach entry $leaf_inputs {
    lassign $entry input time
    if {$time <= $median + $far_limit} continue
    set leaf [$input getInst]
    set box [$leaf getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set own [$input getNet]
    set best ""
    set best_error [expr {$time - $median - 10.0}]
    foreach net $parent_nets {
      if {$net eq $own} continue
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}]
        if {$distance > $far_reach} continue
        set there [pin_arrival $iterm]
        if {$there eq ""} continue
        if {abs($there - $median) < $best_error} {
          set best $net
          set best_error [expr {abs($there - $median)}]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts [format "far_leaf: %s %s input at %+.1f ps from the median %.1f ps, no net within %.0f um is nearer" \
        $port [$leaf getName] [expr {$time - $median}] $median $far_reach]
      continue
    }
    $input disconnect
    $input connect $best
    if {$own ni $emptied} { lappend emptied $own }
    incr far_moved
    puts [format "far_leaf: %s %s input from %+.1f ps to about %+.1f ps of the median %.1f ps, on %s %.1f um away" \
      $port [$leaf getName] [expr {$time - $median}] $best_error $median [$best getName] $best_distance]
  }
}
# A branch left driving nothing loses its buffers, up to the first net that still has a load.
foreach net $emptied {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] || [[lindex [$net getITerms] 0] isInputSignal]} break
    set above [[$inst findITerm A] getNet]
    puts "far_leaf: [$inst getName] drives nothing, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$above eq "NULL"} break
    set net $above
  }
}
puts "far_leaf: $far_moved leaf buffers moved"
estimate_parasitics -placement

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, as much as a whole leaf of 20 flops. On a leaf net it slowed the
# edge at that leaf's flops past the slew limit (run 06a, 72.3 ps at TT). Each pin gets a BUFx12 of
# its own beside it, fed from the nearest net one level above the leaves, so that the pin is
# clocked about as late as the flops around it.
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name mterm_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $mterm_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {![info exists sram_parents($root_name)]} {
    set sram_parents($root_name) {}
    foreach net [leaf_nets [tree_nets $root_name]] {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      if {[$input getNet] ni $sram_parents($root_name)} { lappend sram_parents($root_name) [$input getNet] }
    }
  }
  set best ""
  set best_distance 1e30
  foreach net $sram_parents($root_name) {
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "cts_post: no net above the leaves of $root_name for $inst_name/$mterm_name" }
  $iterm connect $best
  clock_buffer sram_clock_[incr ::sram_clock_count] $iterm $pin_x $pin_y BUFx12_ASAP7_75t_SL
  puts [format "cts_post: %s/%s through its own buffer on %s, %.1f um from its nearest pin" $inst_name $mterm_name \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# FAR REGISTERS
# The tree builder can hang a register on a leaf whose buffer is far away. In run 10, two clip stage
# registers sat 86 um from their leaf buffers, and after routing their clock pins read 64.9 and
# 62.8 ps of slew at SS with their drivers already on SLVT, where the ECO aims at 58 ps and sign-off
# holds 60 ps at TT; the next, 69 um from its leaf buffer, read 56.8 ps. A register more than 75 um
# from its leaf driver gets a BUFx4 of its own beside it, fed from the same net; far registers of
# one net within 15 um of each other share one. The own buffer makes such a register later, so the
# balancing below can move it onto a nearer net; a far buffer left driving nothing there is removed.
set far_register_reach 75.0
set far_group_reach 15.0
set far_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$clock_pin getAvgXY] found x y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
  if {$distance > $far_register_reach} {
    dict lappend far_nets [$net getName] [list $clock_pin $x $y $distance]
  }
}
set far_buffer_count 0
dict for {net_name far} $far_nets {
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry pin x y
      if {(abs($x - $first_x) + abs($y - $first_y)) / $dbu <= $far_group_reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set name far_clock_[incr far_buffer_count]
    set buffer [clock_buffer $name $first [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set own_net [[$buffer findITerm Y] getNet]
    set names {}
    foreach entry $group {
      set pin [lindex $entry 0]
      if {$pin ne $first} {
        $pin disconnect
        $pin connect $own_net
      }
      lappend names [format "%s (%.1f um)" [[$pin getInst] getName] [lindex $entry 3]]
    }
    puts "far_register: $name on $net_name drives [join $names {, }]"
  }
}
puts "far_register: $far_buffer_count buffers for registers more than $far_register_reach um from their leaf driver"
estimate_parasitics -placement

# SCAN ORDER BY LEAF
source [file join [file dirname [info script]] scan_reorder.tcl]

# PROPAGATED CLOCKS FOR THE BALANCING
# The balancing below reads the tree's arrivals under the placement SDC with propagated clocks. The
# project SDC is read only after it (PORT BUDGETS AFTER THE TREE), since its port budgets count
# from the register nearest the mean arrival at the time it is read: read before the balancing,
# as up to run 08, it kept a reference pin that the gate chains had moved 13.4 ps off the final
# mean at SS and 6.6 ps at FF, so the repair here saw the reset capture flop's hold 3.6 ps better
# than sign-off does (hold repair trial on run 08's placement).
set_propagated_clock [all_clocks]
# The flow leaves the scan enable free, so that shift paths get hold repair along with mission paths;
# sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# PORT REGISTERS ONTO BALANCED LEAVES
# The port budgets count from the mean clock arrival, so a register on a port path that the tree
# clocks more than 20 ps off that mean moves to a nearby leaf net whose arrival is nearer it,
# behind the same clock gate (review R5 allows 30 ps, and routing moves arrivals by a few ps).
# Any other register more than 35 ps off the mean is moved the same way: the tree builder can hang
# a register on a net above the leaves, as it did one behind the context gate 56 ps early in the
# trial of hold repair at placement, where the clock's skew was 87 ps against the 80 ps target.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set balance_limit 20.0
set skew_limit 35.0
set balance_reach 30.0
set port_buffer_delay 25.0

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

# CLOCK TREE SLEW
# The SDC limits every pin of the tree to 60 ps at every corner. The tree builder leaves nets
# above the leaves at up to 89 ps at SS on this estimate (run 11, 106 ps after routing), and the
# estimate read up to 19% under the routed slew on those nets, so each net over 45 ps gets a
# larger driver, up to BUFx24. A net still over at BUFx24 has a long wire, and its loads are split
# between two buffers at the centres of their halves; a net driven from the port gets one buffer
# beside the port.
set ::tree_slew_target 45.0
set ::tree_split_buffer BUFx16f_ASAP7_75t_SL
set ::tree_split_count 0
set ::tree_upsize [dict create \
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]

# Every net of both trees, clock gates included, from the ports down.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set todo [list [$block findNet clk_mod] [$block findNet clk_frm]]
  set nets {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $nets
}

proc split_tree_net {net parts} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[inst_center [$iterm getInst]]] }
  }
  if {$parts == 1} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set groups [list [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $loads]]
  } else {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
      lappend groups [list $x $y $part]
    }
  }
  foreach group $groups {
    lassign $group x y part
    set name tree_split_[incr ::tree_split_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_split_buffer] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach load $part {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $out
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
}

# One round over every tree net at its worst load pin, slow corner; returns the number of changes.
proc tree_slew_repair {label} {
  sta::worst_slack_cmd max
  set changed 0
  foreach net [clock_tree_nets] {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $::tree_slew_target} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
      split_tree_net $net 1
      incr changed
      puts [format "tree_slew: %s, %s %.1f ps from the port, one buffer beside the port" $label [$net getName] $worst]
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::tree_upsize $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $::tree_upsize $master]]
      incr changed
      puts [format "tree_slew: %s, %s %.1f ps, %s from %s to %s" $label [$net getName] $worst [$inst getName] $master [dict get $::tree_upsize $master]]
    } elseif {[string match BUFx24* $master] && [llength [$net getITerms]] > 3} {
      split_tree_net $net 2
      incr changed
      puts [format "tree_slew: %s, %s %.1f ps at BUFx24, loads split between two buffers" $label [$net getName] $worst]
    } else {
      puts [format "tree_slew: %s, %s %.1f ps, %s left as it is" $label [$net getName] $worst $master]
    }
  }
  estimate_parasitics -placement
  return $changed
}

for {set round 1} {$round <= 5} {incr round} {
  if {![tree_slew_repair "round $round"]} break
}

# CLOCK GATES BALANCED TO THE FREE TREE
# The tree builder clocks the registers behind a gate up to 57 ps before those on the clock's own
# tree (run 06b), which costs setup on every path into a gated group and hold buffers on every
# path out of one. Each gate whose registers arrive more than 10 ps early, on average, gets a
# chain of buffers on its clock pin. The chain grows in up to three rounds, each measured again.
set gate_tolerance 10.0
set gate_chains [dict create]

proc group_arrivals {clock_name} {
  # The path iterator reads arrivals only after a search.
  sta::worst_slack_cmd max
  set groups [dict create]
  set heads [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [late_arrival $pin $clock_name]
    if {$arrival eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set net_name [$net getName]
    if {![dict exists $heads $net_name]} { dict set heads $net_name [clock_head $net] }
    dict lappend groups [dict get $heads $net_name] $arrival
  }
  set means [dict create]
  dict for {head arrivals} $groups {
    dict set means $head [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  return $means
}

foreach clock_name {clk_mod clk_frm} {
  for {set round 1} {$round <= 3} {incr round} {
    set means [group_arrivals $clock_name]
    if {![dict exists $means $clock_name]} {
      error "gate_balance: no register on the own tree of $clock_name"
    }
    set target [lindex [dict get $means $clock_name] 0]
    set added 0
    dict for {head entry} $means {
      lassign $entry mean count
      if {$head eq $clock_name || $mean >= $target - $gate_tolerance} continue
      set gate [$block findInst $head]
      if {$gate eq "NULL"} { error "gate_balance: no clock gate $head" }
      set step [expr {[dict exists $gate_chains $head] ? [lindex [dict get $gate_chains $head] 1] : 25.0}]
      set buffers [expr {max(1, int(round(($target - $mean) / $step)))}]
      lassign [inst_center $gate] x y
      for {set index 0} {$index < $buffers} {incr index} {
        clock_buffer gate_delay_[incr ::gate_delay_count] [$gate findITerm CLK] $x $y
      }
      set total [expr {([dict exists $gate_chains $head] ? [lindex [dict get $gate_chains $head] 0] : 0) + $buffers}]
      dict set gate_chains $head [list $total $step $mean]
      incr added $buffers
      puts [format "gate_balance: %s round %d, %s %d registers at %+.1f ps from the free tree (%.1f ps), %d buffers added" \
        $clock_name $round $head $count [expr {$mean - $target}] $target $buffers]
    }
    if {!$added} break
    estimate_parasitics -placement
    # The delay of one buffer is measured from the first round, gate by gate.
    set after [group_arrivals $clock_name]
    dict for {head chain} $gate_chains {
      lassign $chain total step before
      if {![dict exists $after $head] || [lindex $chain 0] == 0} continue
      set gained [expr {[lindex [dict get $after $head] 0] - $before}]
      if {$gained > 1.0} { dict set gate_chains $head [list $total [expr {$gained / $total}] $before] }
    }
  }
  dict for {head entry} [group_arrivals $clock_name] {
    lassign $entry mean count
    puts [format "gate_balance: %s %s %d registers, mean %.1f ps" $clock_name $head $count $mean]
  }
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

  # Leaf nets at their registers' arrival, and the nets one level above them at the leaf buffers'
  # inputs, which only a register with its own buffer may join.
  set candidates {}
  set parents [dict create]
  dict for {leaf time} $leaf_arrival {
    set net [$block findNet $leaf]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lappend candidates [list $net $time leaf]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set parent [$input getNet]
    if {[dict exists $parents [$parent getName]]} continue
    set pin [sta::find_pin [[$driver getInst] getName]/A]
    if {$pin eq "NULL" || $pin eq ""} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || ![string is double $time]} continue
    dict set parents [$parent getName] 1
    lappend candidates [list $parent $time parent]
  }

  foreach name [dict keys $register_arrival] {
    set arrival [dict get $register_arrival $name]
    set limit [expr {$name in $port_instances ? $balance_limit : $skew_limit}]
    if {abs($arrival - $mean) <= $limit} continue
    set inst [$block findInst $name]
    # SRAM clock pins have buffers of their own (above).
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      error "port_balance: no register $name with a clock pin in the database"
    }
    set clock_pin [$inst findITerm CLK]

    set own_net [$clock_pin getNet]
    set head [clock_head $own_net]
    set here [inst_center $inst]
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    foreach candidate $candidates {
      lassign $candidate net time kind
      if {[clock_head $net] ne $head} continue
      # A net one level above the leaves is timed at its pin nearest the register, where the own
      # buffer joins it: such a net can span 100 um or more, and its first leaf's input said
      # +13.3 ps where the register then read +33.9 ps (trial of hold repair at placement).
      set distance 1e30
      foreach iterm [expr {$kind eq "leaf" ? [list [net_driver $net]] : [$net getITerms]}] {
        lassign [$iterm getAvgXY] found x y
        set here_distance [expr {(abs([lindex $here 0] - $x) + abs([lindex $here 1] - $y)) / $dbu}]
        if {$here_distance >= $distance} continue
        if {$kind eq "parent"} {
          set there [pin_arrival $iterm]
          if {$there eq ""} continue
          set time $there
        }
        set distance $here_distance
      }
      if {$distance > $balance_reach} continue
      # Own buffer: always from a parent net, beyond direct reach of a leaf, or to delay an early register.
      set options [expr {$kind eq "leaf" && $distance <= $direct_reach ? {0 1} : {1}}]
      foreach buffered $options {
        set expected [expr {$time + ($buffered ? $port_buffer_delay : 0.0)}]
        if {abs($expected - $mean) >= $best_error - 5.0} continue
        set best $net
        set best_buffered $buffered
        set best_expected $expected
        set best_error [expr {abs($expected - $mean)}]
      }
    }
    if {$best eq ""} {
      puts [format "port_balance: %s at %+.1f ps from the %s mean, no clock net within %.0f um is nearer" $name [expr {$arrival - $mean}] $clock_name $balance_reach]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    if {$best_buffered} {
      clock_buffer port_clock_[incr ::port_clock_count] $clock_pin {*}$here
    }
    incr moved
    puts [format "port_balance: %s from %+.1f ps to about %+.1f ps of the %s mean, on %s%s" $name [expr {$arrival - $mean}] \
      [expr {$best_expected - $mean}] $clock_name [$best getName] [expr {$best_buffered ? " through its own buffer" : ""}]]
  }
}
puts "port_balance: [llength $port_instances] port registers, $moved moved"
for {set index 1} {$index <= $far_buffer_count} {incr index} {
  set buffer [$block findInst far_clock_$index]
  if {$buffer eq "NULL"} continue
  set own_net [[$buffer findITerm Y] getNet]
  if {$own_net ne "NULL" && [llength [$own_net getITerms]] > 1} continue
  puts "far_register: far_clock_$index drives nothing after the balancing, removed"
  odb::dbInst_destroy $buffer
  if {$own_net ne "NULL"} { odb::dbNet_destroy $own_net }
}
global_connect

# The balancing moved registers and added buffers: the slew is repaired again on the final tree.
for {set round 1} {$round <= 5} {incr round} {
  if {![tree_slew_repair "after balancing, round $round"]} break
}

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the register nearest the mean clock arrival once the tree exists,
# here on the balanced tree, as sign-off chooses it on the final layout.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
unset_case_analysis [get_ports scan_en]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "port_budgets: [lindex [split $name ,] 0] counted from [lindex [split $name ,] 1]"
}

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# HOLD AFTER LEGALISATION
# Legalisation moves the repaired cells and costs a few ps of hold (run 08: 15 ps repaired, 13.6 ps
# after). One more hold round at the same target, on what is left under it, and a legalisation
# of its buffers.
if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $::env(HOLD_SLACK_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
