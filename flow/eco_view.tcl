# VIEW
# Placed cells without routing, fill or the grid, so the added cells stand out.
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# ADDED CELLS
set count 0
set block [ord::get_db_block]
foreach line [split [read [open $::env(ECO_CELLS)]] \n] {
  set name [lindex [regexp -all -inline {\S+} $line] 0]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  if {[$block findInst $name] eq "NULL"} {
    error "eco picture: $name is not in the database"
  }
  gui::highlight_inst $name 0
  incr count
}
puts "eco picture: $count cells highlighted"

# IMAGE
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
save_image -resolution [expr {$width / 800.0}] $::env(PLACE_PICTURE)
