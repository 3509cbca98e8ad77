# DONT-USE
# The stock floorplan step repairs timing without reading the dont-use list, so it is set here.
set_dont_use $::env(DONT_USE_CELLS)

# SCAN FLOPS
source [file join [file dirname [info script]] scan_replace.tcl]

# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE FIXED AT RTL FREEZE
# The frozen netlist (bebf5a8, 76,166 cells) at 54% starting utilization and 1.25:1 gave this core.
# Later RTL changes, such as run 06's pipeline stages, keep it, and the floorplan report shows the
# utilization that they reach.
set margin 1.08
set core_width 196.830
set core_height 157.140
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $report [format "cell area after scan     %10.1f um2" $cell_area]
puts $report [format "macro area               %10.1f um2" $macro_area]
puts $report [format "core                     %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                      %10.3f x %.3f um" $die_width $die_height]
puts $report [format "die aspect               %10.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization              %10.4f" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
utl::info FLW 905 "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
