# INPUTS
# RC_SIDE grt writes the worst setup paths with global-route parasitics, rcx times the same endpoints
# with extracted ones, and load stops once the design is read, for rc_fit.tcl.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "rc_correlation: $name is not set"
  }
  return $default
}

set repo [file normalize [file join [file dirname [info script]] ..]]
set side [setting RC_SIDE]
set odb [setting RC_ODB]
set out [setting RC_OUT]
set layers_file [setting RC_LAYERS $repo/build/tech/rc.tcl]
set sdc [setting RC_SDC $repo/constraints/func.sdc]
set flow_settings [setting RC_FLOW_SETTINGS $repo/flow/config.mk]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set vts [setting RC_VT "LVT RVT SLVT"]
if {$side ni {grt rcx load}} {
  error "rc_correlation: RC_SIDE must be grt, rcx or load, not $side"
}
foreach file [list $odb $layers_file $sdc $flow_settings] {
  if {![file readable $file]} {
    error "rc_correlation: cannot read $file"
  }
}

# SLOW CORNER LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt $vts {
  set tag [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "rc_correlation: expected one SS Liberty file for $group $vt, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
set stream [open $flow_settings]
set settings [read $stream]
close $stream
if {![regexp -line {^\s*MACRO_MASTERS\s*=\s*(.+)$} $settings -> macro_masters]} {
  error "rc_correlation: no MACRO_MASTERS in $flow_settings"
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# DESIGN
read_db $odb
set block [ord::get_db_block]
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals && ![llength [get_lib_cells -quiet */[$master getName]]]} {
    lappend unmodelled [$master getName]
  }
}
if {[llength $unmodelled]} {
  error "rc_correlation: no Liberty model for [lsort -unique $unmodelled]"
}
source $layers_file
# rc_fit.tcl stops here and takes the parasitics itself.
if {$side eq "load"} {
  return
}

# SAME CELLS ON BOTH SIDES
# The ECO swaps Vt twins on the routed database, after global route. The global-route side makes
# the same swaps, so that the two sides differ in their parasitics alone.
set swap_note ""
if {$side eq "grt"} {
  set swap_file [setting RC_SWAPS]
  if {![file readable $swap_file]} {
    error "rc_correlation: cannot read the ECO swap list $swap_file"
  }
  set stream [open $swap_file]
  set swap_lines [split [read $stream] \n]
  close $stream
  set swapped 0
  foreach line $swap_lines {
    if {[string trim $line] eq ""} {
      continue
    }
    # Words, not a Tcl list: the names keep the database's escaped brackets.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
      error "rc_correlation: unreadable swap line in $swap_file: $line"
    }
    lassign $fields name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "rc_correlation: swap of $name, which the global-route database does not hold"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "rc_correlation: $name is [[$inst getMaster] getName] in the global-route database, the swap list says $from"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
      error "rc_correlation: no master $to for $name"
    }
    $inst swapMaster $master
    incr swapped
  }
  set swap_note ", with the $swapped cell swaps of the ECO"
}

# PARASITICS
# They are in place before the SDC, since the port budgets take the register clock arrival at read time.
if {$side eq "grt"} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate with $layers_file$swap_note"
} elseif {[info exists ::env(RC_SPEF)] && $::env(RC_SPEF) ne ""} {
  if {![file readable $::env(RC_SPEF)]} {
    error "rc_correlation: cannot read $::env(RC_SPEF)"
  }
  read_spef $::env(RC_SPEF)
  set parasitics "SPEF $::env(RC_SPEF)"
} else {
  # The extraction reaches timing only through a SPEF, as in the flow's final report.
  set rules [setting RC_RULES $platform/rcx_patterns.rules]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out.spef
  read_spef $out.spef
  set parasitics "OpenRCX on the routed database with $rules"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "rc_correlation: clock [get_name $clock] is not propagated"
  }
}

# PATHS
proc path_row {path_end} {
  set points [get_property $path_end points]
  set start [lindex $points 0]
  set clock [get_property $path_end endpoint_clock]
  return [list \
    [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] \
    [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [sta::time_sta_ui [$path_end data_arrival_time]] \
    [sta::time_sta_ui [$path_end data_required_time]] \
    [sta::time_sta_ui [$path_end slack]] \
    [get_property $start arrival]]
}

set rows {}
set missing {}
if {$side eq "grt"} {
  set count [setting RC_PATHS 500]
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    set row [path_row $path_end]
    set endpoint [lindex $row 0]
    if {![dict exists $worst $endpoint] || [lindex $row 5] < [lindex [dict get $worst $endpoint] 5]} {
      dict set worst $endpoint $row
    }
  }
  set rows [lrange [lsort -real -index 5 [dict values $worst]] 0 [expr {$count - 1}]]
} else {
  set endpoint_file [setting RC_ENDPOINTS]
  set stream [open $endpoint_file]
  set endpoints {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lappend endpoints [lindex [split $line \t] 0]
  }
  close $stream
  foreach endpoint $endpoints {
    set pin [sta::find_pin $endpoint]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend missing "$endpoint\tno such pin"
      continue
    }
    set best ""
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set row [path_row $path_end]
      if {$best eq "" || [lindex $row 5] < [lindex $best 5]} {
        set best $row
      }
    }
    if {$best eq ""} {
      lappend missing "$endpoint\tno constrained path"
    } else {
      lappend rows $best
    }
  }
}

# OUTPUT
# Times in ps: data arrival at the endpoint, its required time, slack, and the arrival at the startpoint pin.
set stream [open $out w]
puts $stream "# side $side"
puts $stream "# database $odb"
puts $stream "# parasitics $parasitics"
puts $stream "# corner slow (SS Liberty), setup, constraints $sdc"
puts $stream "# rows [llength $rows] missing [llength $missing]"
foreach row $rows {
  lassign $row endpoint startpoint clock
  puts $stream [join [list $endpoint $startpoint $clock {*}[lmap value [lrange $row 3 end] {format %.3f $value}]] \t]
}
foreach entry $missing {
  puts $stream "# missing\t$entry"
}
close $stream
puts "rc_correlation: $side side, [llength $rows] paths, [llength $missing] endpoints missing, in $out"
