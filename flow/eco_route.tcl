utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_step_grt.odb 5_route.sdc
set block [ord::get_db_block]
set record_dir $::env(ECO_RECORD_DIR)

# DETAILED ROUTE
# The router keeps the wires of the nets that the ECO step left alone and routes the rest.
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
detailed_route {*}$route_args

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
