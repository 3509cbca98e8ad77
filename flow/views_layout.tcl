read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(VIEWS_DIR)

# NETLISTS
# Taps, fillers and decaps have no signal pin and no Liberty cell, so they stay out of both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/goldenrod_cfr.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/goldenrod_cfr.pg.v

# SUPPLY PINS
# The routed block has its whole M9 straps as VDD and VSS pins. In this session only, they are
# replaced by one pin at each feed point of the sign-off configuration, a square of the strap's
# width centred on the point and clipped to the strap. A point off its net's M9 strap is an error.
proc strap_at {net layer x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return $box
      }
    }
  }
  return ""
}

set channel [open $::env(VIEWS_SOURCES)]
set sources [split [string trim [read $channel]] \n]
close $channel

set replaced {}
foreach line $sources {
  lassign $line net_name layer_name x_um y_um
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    error "views: feed point net $net_name is no supply net of the block"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "views: feed point layer $layer_name is not in the technology" }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set strap [strap_at $net $layer $x $y]
  if {$strap eq ""} {
    error "views: feed point $net_name ($x_um, $y_um) is on no $layer_name wire of $net_name"
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  if {$net_name ni $replaced} {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    lappend replaced $net_name
  }
  set vertical [expr {[$strap getDY] > [$strap getDX]}]
  set half [expr {($vertical ? [$strap getDX] : [$strap getDY]) / 2}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr {max($x - $half, [$strap xMin])}] [expr {max($y - $half, [$strap yMin])}] \
    [expr {min($x + $half, [$strap xMax])}] [expr {min($y + $half, [$strap yMax])}]
  $bpin setPlacementStatus FIRM
}

# ABSTRACT
# The writer obstructs every layer that holds a shape, implants and M8 and M9 included, from the
# shapes' outline, which starts 0.133 um above the die's lower edge. The block routes signals up
# to M7 and M8 and M9 carry only the supply mesh, so its own obstructions are replaced by the
# whole die on M1 to M7.
set raw $::env(VIEWS_WORK)/goldenrod_cfr.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set text [read $channel]
close $channel

set kept_layers {M1 M2 M3 M4 M5 M6 M7}
set die [$block getDieArea]
set die_rect [format "%g %g %g %g" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set lines {}
set in_obs 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend lines $line
    foreach layer_name $kept_layers {
      lappend lines "    LAYER $layer_name ;" "     RECT  $die_rect ;"
    }
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {!$in_obs} { lappend lines $line }
}
set channel [open $out/goldenrod_cfr.lef w]
puts -nonewline $channel [join $lines \n]
close $channel

# EXPECTED CONTENT
# The read-back compares the LEF with these lists: every port of the block, and the feed points.
set channel [open $::env(VIEWS_WORK)/goldenrod_cfr.lef.expect w]
foreach bterm [$block getBTerms] {
  puts $channel "pin [$bterm getName]"
}
foreach line $sources {
  puts $channel "feed $line"
}
puts $channel "obs $kept_layers"
close $channel
puts [format "views: LEF written with %d pins, %d supply pins at feed points" \
  [llength [$block getBTerms]] [llength $sources]]
