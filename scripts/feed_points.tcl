# Prints the [power.sources] table of signoff/goldenrod_cfr.toml from a database with the grid.
# Bump sites lie at (25 + 50 i, 25 + 50 j) um from the die origin. VDD takes the sites where
# i + j is even and VSS the others, and each bump's 16 um pad joins the M9 straps of its net
# under it. A feed point is put where such an M9 strap crosses an M8 strap of the same net
# inside the pad, since the M8 to M9 via arrays sit there.

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pitch 50.0
set first 25.0
set pad_half 8.0

set lines {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set verticals {}
  set horizontals {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} { lappend verticals [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
      if {$layer eq "M8"} { lappend horizontals [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] }
    }
  }
  set verticals [lsort -unique -real $verticals]
  set horizontals [lsort -unique -real $horizontals]
  if {![llength $verticals] || ![llength $horizontals]} {
    puts stderr "feed_points: $name has no M8 or no M9 strap in $::env(GRID_ODB)"
    exit 1
  }

  set points {}
  set sites 0
  for {set i 0} {$first + $pitch * $i < [$die xMax] / $dbu} {incr i} {
    for {set j 0} {$first + $pitch * $j < [$die yMax] / $dbu} {incr j} {
      if {(($i + $j) % 2 == 0) != ($name eq "VDD")} continue
      set site_x [expr {$first + $pitch * $i}]
      set site_y [expr {$first + $pitch * $j}]
      set found 0
      foreach x $verticals {
        if {abs($x - $site_x) > $pad_half} continue
        foreach y $horizontals {
          if {abs($y - $site_y) > $pad_half} continue
          lappend points [format {["M9", %.2f, %.2f]} $x $y]
          incr found
        }
      }
      if {!$found} {
        puts stderr "feed_points: no $name strap crossing under the pad at ($site_x, $site_y)"
        exit 1
      }
      incr sites
    }
  }
  lappend lines "$name = \[  # [llength $points] points at $sites sites"
  for {set k 0} {$k < [llength $points]} {incr k 4} {
    lappend lines "  [join [lrange $points $k [expr {$k + 3}]] {, }],"
  }
  lappend lines "\]"
}
puts [join $lines \n]
