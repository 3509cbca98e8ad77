# Deliberate test bug: turns the lower frame-store register file from R180 to R0 in the placed database, in place.
set placed_odb build/orfs/results/asap7/goldenrod_cfr/base/3_3_place_gp.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}
read_db $placed_odb
set block [ord::get_db_block]

set lower ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {$lower eq "" || [[$inst getBBox] yMin] < [[$lower getBBox] yMin]} {
    set lower $inst
  }
}
if {$lower eq ""} {
  puts "no fakeregfile_128x64 in $placed_odb"
  exit 1
}

# Keep the outline where it was, so that only the orientation is wrong.
set corner [list [[$lower getBBox] xMin] [[$lower getBBox] yMin]]
set status [$lower getPlacementStatus]
$lower setPlacementStatus PLACED
$lower setOrient R0
set moved [$lower getBBox]
set origin [$lower getOrigin]
$lower setOrigin [expr {[lindex $origin 0] + [lindex $corner 0] - [$moved xMin]}] [expr {[lindex $origin 1] + [lindex $corner 1] - [$moved yMin]}]
$lower setPlacementStatus $status
write_db $placed_odb
