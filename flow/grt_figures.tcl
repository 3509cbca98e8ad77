# Figures of a global route, read back from its messages: the last final congestion report's
# Total row (overflow is the sum over the routing grid's edges of demand above capacity) and the
# last total wirelength. A report that can't be read is an error, never a zero.
#   source flow/grt_figures.tcl; grt_figures $text   -> dict overflow max_h max_v usage wire_um
#   tclsh flow/grt_figures.tcl LOG                    -> the figures, one a line
proc grt_figures {text} {
  set start [string last {GRT-0096] Final congestion report:} $text]
  if {$start < 0} {
    error "no final congestion report (GRT-0096) in the global route's messages"
  }
  set report [string range $text $start end]
  set number {([0-9]+)}
  set row "^Total\\s+$number\\s+$number\\s+(\[0-9.\]+)%\\s+$number\\s*/\\s*$number\\s*/\\s*$number\\s*\$"
  if {![regexp -line $row $report -> resource demand usage max_h max_v overflow]} {
    error "no Total row of the form 'Total resource demand usage% maxH / maxV / total' in the final congestion report"
  }
  set lengths [regexp -all -inline {GRT-0018\] Total wirelength: ([0-9.]+) um} $text]
  if {![llength $lengths]} {
    error "no total wirelength (GRT-0018) in the global route's messages"
  }
  return [dict create overflow $overflow max_h $max_h max_v $max_v usage $usage \
    wire_um [lindex $lengths end]]
}

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  set channel [open [lindex $::argv 0]]
  set text [read $channel]
  close $channel
  if {[catch {grt_figures $text} figures]} {
    puts "FAIL  [lindex $::argv 0]: $figures"
    exit 1
  }
  dict for {name value} $figures {
    puts "$name $value"
  }
}
