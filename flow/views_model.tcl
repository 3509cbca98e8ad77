set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
suppress_message STA 1212
source $::env(VIEWS_KIT)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc from that port, the clock's
# too, so the model is written from the corner's written SDC with set_driving_cell held back.
set channel [open $::env(VIEWS_SDC)]
set text [read $channel]
close $channel
set kept {}
set drivers 0
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr drivers
  } else {
    append kept $command
  }
  set command ""
}
set stripped $::env(VIEWS_WORK)/${mode}_${corner}_no_drivers.sdc
set channel [open $stripped w]
puts -nonewline $channel $kept
close $channel
read_sdc $stripped

# TIMING MODEL
write_timing_model -library_name goldenrod_cfr_${corner}_${mode} -cell_name goldenrod_cfr $::env(VIEWS_LIB)
puts [format "views: %s %s model written without %d set_driving_cell commands, setup %.1f ps, hold %.1f ps" \
  $mode $corner $drivers [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
