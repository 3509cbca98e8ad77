# CELL COUNT
set block [ord::get_db_block]
set total 0
set logic 0
set flops 0
set gates 0
set macros 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  incr total
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(BUF|TIEHI|TIELO)} $name]} {
    continue
  }
  incr logic
  if {[string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}

set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report "standard cells          $total"
puts $report "without buffers, ties   $logic"
puts $report "flops                   $flops"
puts $report "clock gates             $gates"
puts $report "macros                  $macros"
puts $report [format "SLVT share              %.1f%%" [expr {100.0 * $slvt / max($total, 1)}]]
close $report
