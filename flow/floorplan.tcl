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

# OUTLINE AT 54% AND 1.25:1
set utilization 0.54
set aspect 1.25
set margin 1.08
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_width [expr {ceil(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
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
