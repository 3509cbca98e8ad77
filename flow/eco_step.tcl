utl::set_metrics_stage "eco_step__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_RELEASE_VARIANT)/6_final.odb ../$::env(ECO_RELEASE_VARIANT)/6_final.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set record_dir $::env(ECO_RECORD_DIR)
file mkdir $record_dir

# CONSTRAINTS
# Shift paths are timed beside the functional ones, as in the release's own timing ECO.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
unset_case_analysis [get_ports scan_en]

# PATCH
set endpoints {}
set registers {}
set cells {}
set pins {}
set connections {}
foreach line [split [read [open $::env(ECO_PLAN)]] \n] {
  # Names keep the database's backslashes, so each line is split as text, not read as a list.
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    endpoint { lappend endpoints [lrange $words 1 end] }
    register { lappend registers [lrange $words 1 end] }
    cell { lappend cells [lrange $words 1 end] }
    pin { lappend pins [lrange $words 1 end] }
    connect { lappend connections [lrange $words 1 end] }
  }
}
utl::info FLW 960 "eco_step: [llength $endpoints] changed endpoints, [llength $registers] new registers, [llength $cells] new cells"

# RELEASED STATE
set released_insts [$block getInsts]
foreach inst $released_insts {
  set released_name([$inst getName]) 1
}
foreach net [$block getNets] {
  set released_net([$net getName]) 1
}
set touched_nets {}

# FILL AND ROUTING LAYERS
# The routing layers and adjustments are the flow's own, which a loaded database does not keep.
remove_fillers
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source [file join $::env(PLATFORM_DIR) fastroute.tcl]
}

# OLD CONES OFF
# The changed registers' D pins come off their nets. Once the new cones are in, every gate left
# driving nothing is removed, back to the registers, ports and macros that fed the old cone.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue {}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "eco_step: released endpoint $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} {
    lappend queue [$net getName]
    lappend touched_nets [$net getName]
  }
}

# NEW CELLS
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc iterm_net {inst_name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "eco_step: $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "${inst_name}_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# A port whose net feeds only its port buffer is joined after the buffer.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 964 "eco_step: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set tie_count 0
proc reference_net {reference owner} {
  global tie_count
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch -- $kind {
    net { return [new_net $name] }
    existing {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 965 "eco_step: released net $name is not in the database"
      }
      return $net
    }
    register { return [iterm_net $name $pin] }
    macro { return [iterm_net $name $pin] }
    port { return [port_net $name] }
    const {
      # Each constant input gets a tie cell of its own beside its gate.
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set output [expr {$name ? "H" : "L"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_$tie_count"]
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [$tie findITerm $output] connect $net
      incr tie_count
      lappend ::new_insts $tie
      dict set ::tie_owner [$tie getName] $owner
      return $net
    }
  }
  utl::error FLW 966 "eco_step: unknown reference $reference"
}

set new_insts {}
set tie_owner {}

# New flops are scan flops like the rest, on the clock and shift-enable nets of the released
# register named most like them.
foreach entry $registers {
  lassign $entry name plain sibling_name
  if {![regsub {^DFFHQNx([0-9])_} $plain {SDFHx\1_} scan_name]} {
    utl::error FLW 967 "eco_step: $name is a $plain, which has no scan twin here"
  }
  set sibling [$block findInst $sibling_name]
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
  }
  lappend new_insts $inst
  set sibling_of($name) $sibling
}

foreach entry $cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 968 "eco_step: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach entry $pins {
  set name [lindex $entry 0]
  set pin [lindex $entry 1]
  set net [reference_net [lrange $entry 2 end] $name]
  [[$block findInst $name] findITerm $pin] connect $net
}
foreach entry $connections {
  set name [lindex $entry 0]
  set pin [lindex $entry 1]
  set net [reference_net [lrange $entry 2 end] $name]
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# DEAD LOGIC
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue [$input getName]
      lappend touched_nets [$input getName]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 962 "eco_step: [llength $removed] released cells removed"
set out [open [file join $record_dir cells_removed.txt] w]
puts $out "# instance master"
foreach entry $removed {
  puts $out $entry
}
close $out

# SCAN
# Each new flop goes into its sibling's chain just ahead of it, so no chain changes its ends.
set chains_in [open [file join $::env(RESULTS_DIR) ../$::env(ECO_RELEASE_VARIANT)/scan_chains.txt]]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
foreach name [array names sibling_of] {
  set sibling $sibling_of($name)
  set inst [$block findInst $name]
  set shift_in [$sibling findITerm SI]
  set previous [$shift_in getNet]
  $shift_in disconnect
  [$inst findITerm SI] connect $previous
  $shift_in connect [iterm_net $name QN]
  lappend touched_nets [$previous getName]
  set ahead([$sibling getName]) $name
}
set chains_out [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set chain_index -1
set chain_body {}
proc flush_chain {} {
  upvar chains_out out chain_head head chain_body body
  if {![info exists head]} return
  lassign [regexp -all -inline {\S+} $head] word scan_in scan_out clock length parity
  set length [llength $body]
  puts $out "chain $scan_in $scan_out $clock $length [expr {$length % 2 ? "inverted" : "true"}]"
  set position 0
  foreach flop $body {
    puts $out "flop [incr position] $flop"
  }
  set body {}
}
foreach line $chain_lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    chain {
      flush_chain
      set chain_head $line
    }
    flop {
      set flop [lindex $words 2]
      if {[info exists ahead($flop)]} {
        lappend chain_body $ahead($flop)
      }
      lappend chain_body $flop
    }
    default { puts $chains_out $line }
  }
}
flush_chain
close $chains_out

# ISOLATION BUFFERS
# The new gates join each released net through one buffer of their own, so every released net
# keeps its wiring and timing but for one added load, and repair reaches only new nets.
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set isolated 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    if {![info exists released_net([$net getName])]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE}} continue
    lappend new_loads([$net getName]) $iterm
  }
}
foreach name [lsort [array names new_loads]] {
  set buffer [odb::dbInst_create $block $buffer_master "eco_isolation_$isolated"]
  set inner [odb::dbNet_create $block "eco_isolation_net_$isolated"]
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $inner
  foreach iterm $new_loads($name) {
    $iterm disconnect
    $iterm connect $inner
  }
  lappend new_insts $buffer
  lappend touched_nets $name
  incr isolated
}
utl::info FLW 971 "eco_step: $isolated released nets joined through isolation buffers"

# PLACEMENT
# New flops start on their sibling and ties on their gate. Gates start at the mean place of the
# released pins they join and are then drawn towards each other; the detailed placer then finds
# free sites with every released cell locked.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $new_insts {
  set is_new([$inst getName]) 1
}
foreach inst $new_insts {
  set name [$inst getName]
  if {[info exists sibling_of($name)]} {
    set position($name) [inst_center $sibling_of($name)]
    set anchored($name) 1
  }
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[info exists anchored($name)] || [dict exists $tie_owner $name]} continue
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      # Wide fan-out nets pull little, so each net counts once with its mean place.
      set net_x 0.0
      set net_y 0.0
      set count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} continue
        if {[info exists is_new($other_name)]} {
          if {![info exists position($other_name)]} continue
          lassign $position($other_name) x y
        } else {
          lassign [inst_center $other_inst] x y
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr count
        if {$count >= 12} break
      }
      if {$count} {
        set sum_x [expr {$sum_x + $net_x / $count}]
        set sum_y [expr {$sum_y + $net_y / $count}]
        incr weight
      }
    }
    if {$weight} {
      set position($name) [list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $tie_owner $name]} {
    set position($name) $position([dict get $tie_owner $name])
  }
  if {![info exists position($name)]} {
    utl::error FLW 969 "eco_step: no place found for $name"
  }
  lassign $position($name) x y
  $inst setLocation [expr {max([$core xMin], $x)}] [expr {max([$core yMin], $y)}]
  $inst setPlacementStatus PLACED
}

# The sweep and remove_fillers destroyed some of the released cells, so the list is taken again.
set released_insts {}
foreach inst [$block getInsts] {
  if {[info exists released_name([$inst getName])] } {
    lappend released_insts $inst
  }
}
set movable_released {}
foreach inst $released_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable_released $inst
  }
}
proc lock_released {status} {
  foreach inst $::movable_released {
    $inst setPlacementStatus $status
  }
}
proc place_new {} {
  lock_released LOCKED
  detailed_placement
  lock_released PLACED
}
place_new

# REPAIR
# Released cells and the nets that the change did not reach are held, so repair sizes and
# buffers only the new logic and the released nets that it now loads.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
# Released cells that load a new net (the changed registers and the new flops' chain neighbours)
# stay free, since repair cannot buffer in front of a held pin.
set touched_nets [lsort -unique $touched_nets]
foreach net [$block getNets] {
  if {[info exists released_net([$net getName])]} {
    $net setDoNotTouch 1
    continue
  }
  foreach iterm [$net getITerms] {
    set free([[$iterm getInst] getName]) 1
  }
}
set held 0
foreach inst $released_insts {
  if {![info exists free([$inst getName])]} {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 972 "eco_step: $held released cells and every released net held for repair"
# The merge stage's new logic is about 0.8 ns deep on LVT at the slow corner, so every new
# gate and isolation buffer starts on SLVT; the new flops keep the release's flavour.
set swapped 0
foreach inst $new_insts {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|TIE)} $master_name]} continue
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} fast_name]} continue
  set fast [$db findMaster $fast_name]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
    incr swapped
  }
}
utl::info FLW 973 "eco_step: $swapped new cells on SLVT"

# The released clock wires run on the upper layers, so the tree is estimated on M5, as the
# clock step's own checks estimate it, not with the platform's default clock RC.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The first report comes before any repair, with the new nets not yet buffered, and misses by
# far; the second, after repair, is the step's setup figure at placement estimates.
utl::info FLW 979 "eco_step: worst setup paths before repair (placement estimates, new nets not yet buffered)"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Buffer removal and gate cloning would join a released net, which is held.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal -skip_gate_cloning
utl::info FLW 980 "eco_step: worst setup paths after repair (placement estimates)"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal

# Repair's buffers and resized cells are new or touched, so they are placed like the patch.
set new_insts {}
foreach inst [$block getInsts] {
  if {![info exists released_name([$inst getName])]} {
    lappend new_insts $inst
  }
}
place_new
foreach inst $released_insts {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# REROUTE
# Every net on a new or moved pin loses its wires and is routed again.
set rerouted {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set reroute([$net getName]) 1
    }
  }
}
foreach name $touched_nets {
  set reroute($name) 1
}
# A released cell that abuts a new one gets new pin access, and a kept wire on one of its pins
# can leave that pin without an access point (DRT-1231 in the release's hold-buffer ECO), so the
# signal nets of every released cell within a micron of a new cell in its row go too.
set rows {}
foreach inst [$block getInsts] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set reach [ord::microns_to_dbu 1.0]
set new_name {}
foreach inst $new_insts {
  dict set new_name [$inst getName] 1
}
set neighbours {}
foreach inst $new_insts {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
    if {[dict exists $new_name [$other getName]]} continue
    dict set neighbours [$other getName] 1
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set reroute([$net getName]) 1
      }
    }
  }
}
utl::info FLW 974 "eco_step: [dict size $neighbours] released cells beside new ones"
utl::info FLW 975 "eco_step: [array size reroute] nets to route again"

# A placed database without routing serves an early look at the logic and the frozen figures.
if {[info exists ::env(ECO_PLACED_ONLY)]} {
  orfs_write_db [file join $::env(RESULTS_DIR) 5_5_eco_step_placed.odb]
  exit
}

# Every net is routed again, from new guides. With the kept wires in the database, a global
# route of the placed patch on release 2.2 saw 22% less layer capacity than the release's own
# and a total overflow of 38,287 (none in the release's), and the routes that kept those wires,
# incremental or whole and timing-driven or not, were stopped unfinished after 5 to 16 minutes
# on release 2.3. The route is not timing-driven: each critical-net slack query in
# the maze router recomputed every required time. The nets that the patch itself touched are
# still listed apart for the record.
set touched_by_patch [lsort [array names reroute]]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
# The route may end congested, so that its overflow is measured: detailed routing is started only
# with none, and the Makefile reads the figures below to decide. The route's messages go to a
# file of their own while it runs and are printed afterwards, so its final congestion report can
# be read back; a report that can't be read stops the step.
set grt_log [file join $::env(REPORTS_DIR) eco_step_global_route.log]
utl::redirectFileBegin $grt_log
set failed [catch {
  global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_step_congestion.rpt
} message]
utl::redirectFileEnd
set channel [open $grt_log]
set grt_text [read $channel]
close $channel
puts $grt_text
if {$failed} {
  error $message
}
source [file join [file dirname [info script]] grt_figures.tcl]
if {[catch {grt_figures $grt_text} figures]} {
  error "eco_step: $figures ($grt_log)"
}
dict with figures {}
set out [open [file join $record_dir global_route.txt] w]
puts $out "# Written by flow/eco_step.tcl from its global route's final congestion report."
puts $out "# overflow is the sum over the routing grid's edges of demand above capacity."
puts $out "overflow $overflow"
puts $out "max_h_overflow $max_h"
puts $out "max_v_overflow $max_v"
puts $out "usage_percent $usage"
puts $out "wire_um $wire_um"
close $out
if {$overflow > 0} {
  utl::warn FLW 977 "eco_step: global route left a total overflow of $overflow (worst edge $max_h horizontal, $max_v vertical, $wire_um um of wire), so the step stops before detailed routing"
} else {
  utl::info FLW 978 "eco_step: global route left no overflow ($wire_um um of wire)"
}

# RECORD
set out [open [file join $record_dir nets_rerouted.txt] w]
foreach name $rerouted {
  puts $out $name
}
close $out
set out [open [file join $record_dir nets_touched.txt] w]
foreach name $touched_by_patch {
  puts $out $name
}
close $out
set out [open [file join $record_dir released_cells.txt] w]
foreach name [lsort [array names released_name]] {
  puts $out $name
}
close $out
utl::info FLW 970 "eco_step: [llength $rerouted] nets rerouted"

orfs_write_db [file join $::env(RESULTS_DIR) 5_5_eco_step_grt.odb]
file copy -force [file join $::env(RESULTS_DIR) ../$::env(ECO_RELEASE_VARIANT)/6_final.sdc] \
  [file join $::env(RESULTS_DIR) 5_route.sdc]
