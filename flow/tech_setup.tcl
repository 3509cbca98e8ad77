#!/usr/bin/env tclsh

lassign $argv platform_dir output_dir
set vt_list [lrange $argv 2 end]
if {$platform_dir eq "" || $output_dir eq "" || ![llength $vt_list]} {
  puts stderr "usage: tech_setup.tcl PLATFORM_DIR OUTPUT_DIR VT..."
  exit 1
}
file mkdir $output_dir

# Every kit file read is recorded, so a release can checksum exactly the files it came from.
set kit_files {}
proc read_text {path} {
  global kit_files platform_dir
  set full [file normalize $path]
  if {[string match [file normalize $platform_dir]/* $full] && $full ni $kit_files} { lappend kit_files $full }
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

# LIBERTY CELL NAMES
set cells {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  foreach path [glob -directory $platform_dir/lib/NLDM asap7sc7p5t_*_${tag}VT_SS_nldm_*.lib*] {
    foreach {match name} [regexp -all -inline {cell \(([A-Za-z0-9_]+)\)} [read_text $path]] {
      lappend cells $name
    }
  }
}
if {![llength $cells]} {
  puts stderr "tech_setup: no Liberty cells found for $vt_list under $platform_dir"
  exit 1
}

# DONT-USE LIST
set dont_use {}
foreach line [split [read_text $platform_dir/config.mk] \n] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> patterns]} {
    lappend dont_use {*}$patterns
  }
}
if {![llength $dont_use]} {
  puts stderr "tech_setup: the platform's DONT_USE_CELLS was not found in $platform_dir/config.mk"
  exit 1
}

# Every flop must have an SDFH twin for the scan swap, so the flops without one are barred.
set flops_without_scan_twin {
  DFFHQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DFFLQNx*_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
}
foreach pattern $flops_without_scan_twin {
  if {![llength [lsearch -all -glob $cells $pattern]]} {
    puts stderr "tech_setup: dont-use pattern $pattern matches no cell"
    exit 1
  }
  lappend dont_use $pattern
}

# MARGIN LADDER (ps)
set margins {
  PLACE_SETUP_MARGIN 80
  CTS_SETUP_MARGIN 50
  ROUTE_SETUP_MARGIN 30
  HOLD_MARGIN 10
}

# LAYER RC
# The block's own fit (flow/rc_fit.tcl) replaces the kit's setRC value of every layer and wire
# class that it names. Vias and the layers it leaves out keep the kit's values.
set fit_lines {}
set fitted {}
foreach line [split [read_text [file join [file dirname [info script]] rc_fit.tcl]] \n] {
  if {[regexp {^\s*set_(layer|wire)_rc\s+(-layer\s+\S+|-signal|-clock)\s} $line -> kind target]} {
    lappend fit_lines [string trim $line]
    lappend fitted $target
  }
}
if {![llength $fitted]} {
  puts stderr "tech_setup: no set_layer_rc or set_wire_rc line in rc_fit.tcl"
  exit 1
}
set rc_lines {}
foreach line [split [read_text $platform_dir/setRC.tcl] \n] {
  if {[regexp {^\s*set_(layer|wire)_rc\s+(-layer\s+\S+|-signal|-clock|-via\s+\S+)\s} $line -> kind target]} {
    if {$target ni $fitted} {
      lappend rc_lines [string trim $line]
    }
  }
}
lappend rc_lines {*}$fit_lines

# The kit gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
# Their sheet values are taken from the kit's OpenRCX rules.
set rules [read_text $platform_dir/rcx_patterns.rules]
foreach layer {8 9} {
  if {![regexp "Metal $layer RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
    puts stderr "tech_setup: no resistance for M$layer in rcx_patterns.rules"
    exit 1
  }
  lappend rc_lines "set_layer_rc -layer M$layer -resistance $resistance"
}

# OUTPUT
set channel [open $output_dir/rc.tcl w]
puts $channel [join $rc_lines \n]
close $channel

set channel [open $output_dir/kit_files.txt w]
puts $channel [join $kit_files \n]
close $channel

set channel [open $output_dir/tech.mk w]
puts $channel "TECH_DONT_USE_CELLS = $dont_use"
foreach {name value} $margins {
  puts $channel "$name = $value"
}
close $channel
