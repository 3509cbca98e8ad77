# FRESH DATABASE
source $::env(VIEWS_KIT)
read_lef $tech_lef
read_lef $::env(VIEWS_LEF)

set db [ord::get_db]
set master ""
foreach lib [$db getLibs] {
  set found [$lib findMaster goldenrod_cfr]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "views: no macro goldenrod_cfr in $::env(VIEWS_LEF)" }
set dbu [[$db getTech] getDbUnitsPerMicron]

set channel [open $::env(VIEWS_EXPECT)]
set expected [split [string trim [read $channel]] \n]
close $channel

set misses {}

# PINS
set pins {}
foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
set wanted {}
foreach line $expected {
  if {[lindex $line 0] eq "pin"} { lappend wanted [lindex $line 1] }
}
foreach name $wanted {
  if {$name ni $pins} { lappend misses "pin $name missing" }
}
foreach name $pins {
  if {$name ni $wanted} { lappend misses "pin $name not a port of the block" }
}

# FEED POINTS
set feeds 0
foreach line $expected {
  if {[lindex $line 0] ne "feed"} continue
  lassign [lrange $line 1 end] net_name layer_name x_um y_um
  incr feeds
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} { lappend misses "no pin $net_name for feed point ($x_um, $y_um)"; continue }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set hit 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { set hit 1 }
    }
  }
  if {!$hit} { lappend misses "no $layer_name shape of pin $net_name at feed point ($x_um, $y_um)" }
}
set supply_shapes 0
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  if {$mterm ne "NULL"} { incr supply_shapes [llength [$mterm getMPins]] }
}
if {$supply_shapes != $feeds} {
  lappend misses "$supply_shapes supply pin shapes for $feeds feed points"
}

# OBSTRUCTIONS
set obs_layers {}
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  if {$name ni $obs_layers} { lappend obs_layers $name }
  if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < [$master getWidth] || [$box yMax] < [$master getHeight]} {
    lappend misses "obstruction on $name does not cover the block"
  }
}
set wanted_obs {}
foreach line $expected {
  if {[lindex $line 0] eq "obs"} { set wanted_obs [lrange $line 1 end] }
}
if {[lsort $obs_layers] ne [lsort $wanted_obs]} {
  lappend misses "obstructions on {$obs_layers}, expected {$wanted_obs}"
}

puts [format "views: LEF read back, %s %.2f x %.2f um, %d pins (%d ports expected), %d supply pin shapes for %d feed points, obstructions on %s" \
  [$master getName] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength $pins] [llength $wanted] $supply_shapes $feeds [join $obs_layers ,]]
foreach miss $misses { puts "views: LEF FAIL $miss" }
if {[llength $misses]} { exit 1 }
