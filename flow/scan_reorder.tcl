# Sourced by cts_post.tcl once the tree exists: each chain keeps its flops, but is walked leaf
# net by leaf net, so that almost every shift hop joins two flops on one leaf buffer. Hops
# between leaves see the skew of the tree, and in run 05 such hops took 2,260 hold buffer chains.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chains_file [file join $::env(RESULTS_DIR) scan_chains.txt]

# CHAINS AS THEY STAND
# Each chain is traced in the database, not read from the stitch record, so that a rerun of this
# stage starts from the placed chains: from the scan-in port buffer, through each flop's QN and
# any buffers that placement repair put on the hop, to the next SI, and on to the scan-out port
# buffer.
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc next_stop {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set here [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[string match {scan_out_*_port_buffer} [$inst getName]]} {
        lappend found $inst
      } elseif {[string match {BUF*} [[$inst getMaster] getName]] && [driven_net $inst] ne ""} {
        lappend todo [driven_net $inst]
      }
    }
  }
  return $found
}

set chains {}
foreach scan_in [$block getBTerms] {
  if {![regexp {^scan_in_(mod|frm)\[(\d+)\]$} [$scan_in getName] -> domain index]} continue
  set port_buffer ""
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[string match {scan_in_*_port_buffer} [[$iterm getInst] getName]]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq ""} {
    error "scan_reorder: [$scan_in getName] drives no port buffer"
  }
  set in_net [driven_net $port_buffer]
  set names {}
  set net $in_net
  while 1 {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      error "scan_reorder: chain from [$scan_in getName] reaches [llength $stops] next stops after [llength $names] flops"
    }
    set inst [lindex $stops 0]
    if {[string match {scan_out_*_port_buffer} [$inst getName]]} break
    lappend names [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {[llength $names] > 100000} {
      error "scan_reorder: chain from [$scan_in getName] does not end"
    }
  }
  lappend chains [list [list [$scan_in getName] "scan_out_$domain\[$index\]" clk_$domain] $names $in_net]
}
if {![llength $chains]} {
  error "scan_reorder: no scan-in port in the database"
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour walk through items {name {x y}} from a point.
proc walk {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    for {set k 0} {$k < [llength $items]} {incr k} {
      set d [distance $from [lindex $items $k 1]]
      if {$d < $best_distance} {
        set best $k
        set best_distance $d
      }
    }
    set from [lindex $items $best 1]
    lappend order [lindex $items $best 0]
    set items [lreplace $items $best $best]
  }
  return $order
}

# A cfr_sync first stage may not end a chain.
proc first_stage {name} {
  return [regexp {stage\\?\[0\\?\]} $name]
}

# REORDER AND STITCH
set record [open $chains_file w]
puts $record "# chain SCAN_IN SCAN_OUT CLOCK LENGTH PARITY, then flop POSITION INSTANCE from scan-in to scan-out"
puts $record "# Every SDFH shifts its SI inverted to QN, so PARITY is the inversion from scan-in to scan-out."
puts $record "# Reordered after the clock tree by leaf net (flow/scan_reorder.tcl)."
set hops_before 0
set hops_after 0
set touched {}
foreach chain $chains {
  lassign $chain ports names in_net
  lassign $ports scan_in_name scan_out_name clock
  set leaf_of {}
  set groups {}
  set previous_leaf ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_reorder: no flop $name"
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf && $previous_leaf ne ""} { incr hops_before }
    set previous_leaf $leaf
    dict lappend groups $leaf [list $inst [flop_center $inst]]
  }

  # Leaves in nearest-neighbour order of their centres, from the scan-in pin, then flops inside each.
  set scan_in [$block findBTerm $scan_in_name]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
  set centres {}
  dict for {leaf members} $groups {
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1 0]}]
      set sy [expr {$sy + [lindex $member 1 1]}]
    }
    lappend centres [list $leaf [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]]
  }
  set order {}
  set from $start
  foreach leaf [walk $centres $start] {
    set members [dict get $groups $leaf]
    foreach inst [walk $members $from] {
      lappend order $inst
    }
    set from [flop_center [lindex $order end]]
  }

  if {[first_stage [[lindex $order end] getName]]} {
    set keep [expr {[llength $order] - 2}]
    while {$keep >= 0 && [first_stage [[lindex $order $keep] getName]]} {
      incr keep -1
    }
    set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
  }

  # The scan-in port buffer's net feeds the first SI, each QN net the next SI, and the last QN net
  # the scan-out port buffer. Buffers that placement repair put on the old hops lose their loads.
  set port_net [[$block findBTerm $scan_out_name] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq "" || ![string match {scan_out_*_port_buffer} [$port_buffer getName]]} {
    error "scan_reorder: $scan_out_name is not driven by its port buffer"
  }
  set net $in_net
  set previous_leaf ""
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    lappend touched [$shift_in getNet]
    $shift_in disconnect
    $shift_in connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf && $previous_leaf ne ""} { incr hops_after }
    set previous_leaf $leaf
  }
  set port_input [$port_buffer findITerm A]
  lappend touched [$port_input getNet]
  $port_input disconnect
  $port_input connect $net

  set length [llength $order]
  puts $record "chain $scan_in_name $scan_out_name $clock $length [expr {$length % 2 ? "inverted" : "true"}]"
  set position 0
  foreach inst $order {
    puts $record "flop [incr position] [$inst getName]"
  }
}
close $record

# DEAD BUFFERS
# A buffer whose output lost every load goes, and so in turn does the buffer ahead of it.
set removed 0
while {[llength $touched]} {
  set next {}
  foreach net [lsort -unique $touched] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      if {[string match {*_scan} [$net getName]]} { odb::dbNet_destroy $net }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set touched $next
}
puts "scan_reorder: $removed buffers of the old hops removed"
puts "scan_reorder: [llength $chains] chains, hops between leaf nets $hops_before before, $hops_after after"
