utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_step_grt.odb 5_route.sdc
set block [ord::get_db_block]
set record_dir $::env(ECO_RECORD_DIR)

# DETAILED ROUTE
# Every net is routed from the ECO step's guides.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_step_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
# A kept wire can leave a released pin without an access point once the router rips up its net
# (DRT-1231, seen in the release's hold-buffer ECO), and the router then stops. The pin's cell
# then loses the wires of its signal nets and the route starts again, up to three times.
proc route_with_retries {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # The router's log goes to a file of its own while it runs, so a stop can be read back.
    set log_file [file join $::env(REPORTS_DIR) eco_step_route_$attempt.log]
    utl::redirectFileBegin $log_file
    set failed [catch {detailed_route {*}$route_args} message]
    utl::redirectFileEnd
    set channel [open $log_file]
    set log [read $channel]
    close $channel
    puts $log
    if {!$failed} return
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      error $message
    }
    set pin_name [string map {\\ {}} $pin_name]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no cell for $pin_name after DRT-1231"
    }
    set cleared {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
    utl::warn FLW 976 "eco_route: DRT-1231 at $pin_name, attempt $attempt; wires of [llength $cleared] nets destroyed: $cleared"
  }
}
route_with_retries $route_args

# ANTENNAS
# Rerouted nets can break the antenna rule again, so repair and route are repeated up to three times.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_step_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RECORD
set released {}
foreach name [split [read [open [file join $record_dir released_cells.txt]]] \n] {
  dict set released $name 1
}
set out [open [file join $record_dir cells_added.txt] w]
puts $out "# instance master x_um y_um"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $released [$inst getName]] || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
close $out

orfs_write_db [file join $::env(RESULTS_DIR) 5_5_eco_step.odb]
