lassign $argv vars_path liberty_dir kit_path
file mkdir $liberty_dir

set channel [open $vars_path]
set vars {}
foreach line [split [read $channel] \n] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} { dict set vars $name [string trim $value] }
}
close $channel
foreach name {WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS RCX_RULES TECH_LEF} {
  if {![dict exists $vars $name] || [dict get $vars $name] eq ""} {
    puts stderr "views_kit: ORFS printed no $name"
    exit 1
  }
}

# CLOCK-GATE CONDITIONS
# The kit's ICG cells pass CLK to GCLK only 'when' ENA or SE is high, and OpenSTA reads that
# condition so that a gate whose SE is held at 1 (every gate in shift mode) passes no edge, which
# leaves its registers untimed. Sign-off times them from a copy of the SEQ Liberty without that
# condition on the GCLK arcs, and the views are made from the same copy.
proc without_gate_condition {source target} {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set gated_clock 0
  set group ""
  set removed 0
  set kept {}
  foreach line $lines {
    if {[regexp {^[ \t]*pin \(} $line]} { set gated_clock [regexp {pin \(GCLK\)} $line] }
    if {[regexp {^[ \t]*timing \(\)} $line]} { set group timing }
    if {[regexp {^[ \t]*internal_power \(\)} $line]} { set group power }
    if {$gated_clock && $group eq "timing" && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
      regsub {when : .*$} $line "" line
      incr removed
    }
    lappend kept $line
  }
  if {!$removed} {
    puts stderr "views_kit: no ICG GCLK condition found in $source"
    exit 1
  }
  set text [join $kept \n]
  set old ""
  if {[file exists $target]} {
    set channel [open $target]
    set old [read $channel]
    close $channel
  }
  if {$old ne $text} {
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
  }
  return $removed
}

set corner_libs {}
foreach {corner name} {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} {
  set libs {}
  foreach lib [dict get $vars $name] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy [file join $liberty_dir [file tail $lib]]
      set removed [without_gate_condition $lib $copy]
      puts "views: $corner [file tail $lib], $removed ICG clock conditions removed"
      set lib $copy
    }
    lappend libs $lib
  }
  dict set corner_libs $corner [concat $libs [dict get $vars ADDITIONAL_LIBS]]
}

set channel [open $kit_path w]
puts $channel [list set corner_libs $corner_libs]
puts $channel [list set rcx_rules [dict get $vars RCX_RULES]]
puts $channel [list set tech_lef [dict get $vars TECH_LEF]]
close $channel
