source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# SWAPS
set block [ord::get_db_block]
set count 0
foreach line [split [string trim [read [open [file join $::env(RESULTS_DIR) 5_4_eco_swaps.txt]]]] \n] {
  if {$line eq ""} continue
  # Names keep the database's backslashes, so the line is split as text, not read as a list.
  lassign [regexp -all -inline {\S+} $line] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    utl::error FLW 943 "eco_apply: $name is not a $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  incr count
}
utl::info FLW 944 "eco_apply: $count cells swapped"
orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
