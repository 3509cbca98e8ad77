source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures {}

# MACROS
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not FIRM"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [lsearch $macros $first]+1 end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# FIXED CELLS
# The movable cells are dropped from this session, which writes nothing back, so that check_placement
# judges macros, taps and endcaps alone. The pin-edge strips are made soft, as they are after global placement.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    odb::dbInst_destroy $inst
  }
}
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# GRID
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# RESULT
foreach failure [lrange $failures 0 49] {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "floorplan check: [llength $failures] failures"
}
puts "floorplan check: macros, fixed cells and supplies clean"
