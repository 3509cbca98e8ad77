source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# SWAPS
set block [ord::get_db_block]
set count 0
foreach line [split [string trim [read [open [file join $::env(RESULTS_DIR) 5_4_eco_swaps.txt]]]] \n] {
  if {$line eq ""} continue
  # Names keep the database's backslashes, so the line is split as text, not read as a list.
  lassign [regexp -all -inline {\S+} $line] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    utl::error FLW 943 "eco_apply: $name is not a $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  incr count
}
utl::info FLW 944 "eco_apply: $count cells swapped"

# HOLD BUFFERS
set hold_lines {}
foreach line [split [string trim [read [open [file join $::env(RESULTS_DIR) 5_4_eco_hold.txt]]]] \n] {
  if {$line ne ""} {
    lappend hold_lines [regexp -all -inline {\S+} $line]
  }
}
if {![llength $hold_lines]} {
  orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
  exit
}

remove_fillers
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source [file join $::env(PLATFORM_DIR) fastroute.tcl]
}
global_route -start_incremental

set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable $inst
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set index 0
foreach entry $hold_lines {
  lassign $entry name buffers
  set pin [get_pins $name]
  if {$pin eq ""} {
    utl::error FLW 953 "eco_apply: no pin $name for a hold buffer"
  }
  set endpoint [sta::sta_to_db_inst [$pin instance]]
  lassign [$endpoint getLocation] x y
  for {set buffer 0} {$buffer < $buffers} {incr buffer} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
# insert_buffer may add a number to the names it is given, so the buffers are found as new cells.
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend buffers $inst
  }
}
utl::info FLW 954 "eco_apply: [llength $buffers] hold buffers on [llength $hold_lines] endpoints"

# PLACEMENT
# Only the new buffers move: every other cell is locked while the detailed placer runs.
foreach inst $movable {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $movable {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every net is routed again from its guides. A route that kept the untouched wires stopped twice
# on run 12's database with DRT-1231 in its third pass (no access point at
# u_trial.taps[137]_reg/SI, a cell with no new buffer within 5 um and its wires intact), once
# with only the buffers' nets stripped and once with the nets of every cell beside a buffer
# stripped as well, each after 35 to 38 minutes. From the guides, detailed routing is the flow's
# own (about an hour at 12 threads).
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 957 "eco_apply: wires of $cleared nets destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_hold_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_hold_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
