# PARASITICS
# The stock detailed placement step reads the platform's RC, so the generated values are put back.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/place_summary.txt w]

# TIMING
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/place_worst_paths.txt

# FAILING PATHS BY UNIT
proc unit_of {name} {
  set unit [lindex [split $name ./] 0]
  return [expr {[string match u_* $unit] ? $unit : "top"}]
}

set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set levels 0
  set buffers 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    incr levels
    if {[regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]]} {
      incr buffers
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  lappend failing [list [get_property $path_end slack] $levels $buffers [unit_of $start] [unit_of $end] $start $end]
}

set structure [open $::env(REPORTS_DIR)/place_path_structure.txt w]
puts $structure "failing endpoints by unit pair, with the worst path of each"
puts $structure [format "%-18s %-18s %6s %8s %6s %7s  %s" start_unit end_unit count worst levels buffers endpoint]
set seen {}
foreach path $failing {
  lassign $path slack levels buffers start_unit end_unit start end
  dict incr counts "$start_unit $end_unit"
}
foreach path $failing {
  lassign $path slack levels buffers start_unit end_unit start end
  if {[dict exists $seen "$start_unit $end_unit"]} {
    continue
  }
  dict set seen "$start_unit $end_unit" 1
  puts $structure [format "%-18s %-18s %6d %8.1f %6d %7d  %s" $start_unit $end_unit \
    [dict get $counts "$start_unit $end_unit"] $slack $levels $buffers $end]
}
puts $structure ""
puts $structure "worst 50 endpoints"
puts $structure [format "%8s %6s %7s  %s" slack levels buffers "startpoint -> endpoint"]
foreach path [lrange $failing 0 49] {
  lassign $path slack levels buffers start_unit end_unit start end
  puts $structure [format "%8.1f %6d %7d  %s -> %s" $slack $levels $buffers $start $end]
}
close $structure

# AREA AND CELLS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

# PICTURE
if {[info exists ::env(PLACE_PICTURE)] && [ord::openroad_gui_compiled]} {
  gui::show "source [file join [file dirname [info script]] picture.tcl]" false
}
