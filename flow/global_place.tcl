# PIN-EDGE STRIPS
# The strips bind global placement only, so that repair and detailed placement may fill them.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
