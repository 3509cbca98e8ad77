set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_box {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 920 "pins: no $master matches $pattern"
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

set die [$block getDieArea]
set die_top [microns [$die yMax]]
set lower [macro_box fakeregfile_128x64 *frame_store*lower*]
set points [macro_box fakeram_256x128 *points*]
set taps [macro_box fakeram7_64x28 *tap*]
set pairs_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pairs_top [expr {max($pairs_top, [microns [[$inst getBBox] yMax]])}]
  }
}

# WEST EDGE SOUTH OF THE FRAME STORE
set_io_pin_constraint -pin_names {clk_frm frm_*} \
  -region left:[span 2.0 [expr {[microns [$lower yMin]] - 2.0}]]

# EAST EDGE ABOVE THE CENTROID ROW
set middle [expr {($pairs_top + $die_top) / 2.0}]
set_io_pin_constraint -pin_names {smp_* sym_strobe} \
  -region right:[span [expr {$middle - 10.0}] [expr {$middle + 10.0}]]

# NORTH EDGE EAST OF THE TAP STORE
set taps_right [microns [$taps xMax]]
set_io_pin_constraint -pin_names {clk_mod} \
  -region top:[span [expr {$taps_right + 1.0}] [expr {$taps_right + 2.0}]]
set_io_pin_constraint -pin_names {rst_mod_n sts_underflow sts_block_swap sts_fold_overrun scan_en scan_in_mod* scan_out_mod*} \
  -region top:[span [expr {$taps_right + 4.0}] [expr {$taps_right + 24.0}]]

# NORTH EDGE WEST OF THE POINTS STORE
set_io_pin_constraint -pin_names {rst_frm_n sts_cfg_error scan_in_frm* scan_out_frm*} \
  -region top:[span 2.0 [expr {[microns [$points xMin]] - 2.0}]]

place_pins -hor_layers M4 -ver_layers M5

# FIXED PINS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
