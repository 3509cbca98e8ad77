set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# MACRO ROLES
set roles {
  frame_lower fakeregfile_128x64 *frame_store*lower* 1
  frame_upper fakeregfile_128x64 *frame_store*upper* 1
  points      fakeram_256x128    *points*            1
  corrections fakeram_256x128    *corrections*       1
  taps        fakeram7_64x28     *tap*               1
  pairs       fakeram_256x64     *pair*              4
}
foreach {role master pattern count} $roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 910 "macros: $role ($master, $pattern) matched [llength $found] instances, expected $count"
  }
  set macro($role) $found
}

# The pair macros are ordered by their index, {pair, context[8]}, so 0 and 1 form pair A.
set indexed {}
foreach inst $macro(pairs) {
  if {![regexp {\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 911 "macros: no index in [$inst getName]"
  }
  lappend indexed [list $index $inst]
}
set macro(pairs) [lmap entry [lsort -integer -index 0 $indexed] {lindex $entry 1}]

# CORE
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# place_macro moves a macro up to one M4 track to put its pins on track, so north and east
# requests are set back by that much to keep the macro inside the core.
set track_step 0.048

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return [$inst getBBox]
}

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# FRAME STORE
# R180 below and MY above put both read-data groups at mid-height.
set lower [lindex $macro(frame_lower) 0]
set upper [lindex $macro(frame_upper) 0]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set box [place_at $lower $core_left [expr {$middle - [height_of $lower] - $track_step}] R180]
set box [place_at $upper $core_left [microns [$box yMax]] MY]
set frame_store_right [microns [$box xMax]]

# POINTS AND CORRECTIONS
# The west channel holds the read head, the symbol source and the points requests.
set west_channel 20.0
set points [lindex $macro(points) 0]
set corrections [lindex $macro(corrections) 0]
set north_y [expr {$core_top - [height_of $points] - $track_step}]
set box [place_at $points [expr {$frame_store_right + $west_channel}] $north_y R0]
set box [place_at $corrections [microns [$box xMax]] $north_y MY]
set north_stores_right [microns [$box xMax]]

# CENTROID PAIRS
# A pair channel leaves rows of 14 um between the 1.4 um row halos, the shortest that still
# get taps. Two such channels and four macros just fit in the east half of the core.
set pair_channel 16.85
lassign $macro(pairs) pair_a0 pair_a1 pair_b0 pair_b1
set pair_width [width_of $pair_b1]
set x [expr {$core_right - $pair_width - $track_step}]
place_at $pair_b1 $x $core_bottom R0
set x [expr {$x - $pair_channel - $pair_width}]
place_at $pair_b0 $x $core_bottom MY
set x [expr {$x - $pair_width}]
place_at $pair_a1 $x $core_bottom R0
set x [expr {$x - $pair_channel - $pair_width}]
set box [place_at $pair_a0 $x $core_bottom MY]
set pairs_left [microns [$box xMin]]
if {$pairs_left < $north_stores_right} {
  utl::error FLW 912 "macros: the centroid row starts at $pairs_left um, under the north stores (to $north_stores_right um)"
}

# TAP STORE
set taps [lindex $macro(taps) 0]
set x [expr {($core_left + $core_right - [width_of $taps]) / 2.0}]
place_at $taps $x [expr {$core_top - [height_of $taps] - $track_step}] R0

# PIN-EDGE KEEP-OUTS
# A half-density strip along each pin column keeps room for the hold buffers of the tree stage.
set keep_out 5.0
foreach role {frame_lower frame_upper points corrections taps pairs} {
  foreach inst $macro($role) {
    set box [$inst getBBox]
    set pins_west 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pins_west [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]}]
      break
    }
    if {$pins_west} {
      set strip [list [expr {[microns [$box xMin]] - $keep_out}] [microns [$box yMin]] \
        [microns [$box xMin]] [microns [$box yMax]]]
    } else {
      set strip [list [microns [$box xMax]] [microns [$box yMin]] \
        [expr {[microns [$box xMax]] + $keep_out}] [microns [$box yMax]]]
    }
    create_blockage -region $strip -max_density 50
  }
}

# CHECK
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 914 "macros: [$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
}
