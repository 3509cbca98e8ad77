# INPUTS
# The checks run from the flow's directory under `$(ORFS) run`, so default paths start from the
# checkout that holds this file.
set ::repo [file normalize [file join [file dirname [info script]] ..]]
set ::results [file join $::repo build/orfs/results/asap7/goldenrod_cfr/base]

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# REPORTING
# A miss whose key stands in signoff/pending is printed as open and does not fail the check.
set ::failures 0
set ::open_items 0
set ::pending_keys {}

proc read_pending {} {
  set path [input PENDING_FILE [file join $::repo signoff/pending]]
  if {![file readable $path]} {
    stop "cannot read the pending list $path"
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend ::pending_keys $key
    }
  }
  close $channel
}

proc check {passed message {key ""}} {
  if {$passed} {
    puts "pass  $message"
  } elseif {$key ne "" && $key in $::pending_keys} {
    puts "OPEN  $message (listed in signoff/pending as $key)"
    incr ::open_items
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc note {message} {
  puts "note  $message"
}

# A check that cannot measure stops here and fails.
proc stop {message} {
  puts "FAIL  $message"
  puts "$::check_name: stopped, nothing judged after this"
  exit 1
}

proc verdict {subject} {
  if {$::failures} {
    puts "$::check_name: $::failures checks failed on $subject"
    exit 1
  }
  if {$::open_items} {
    puts "$::check_name: no failure, $::open_items listed in signoff/pending, on $subject"
  } else {
    puts "$::check_name: all checks passed on $subject"
  }
  exit 0
}

# DESIGN
proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "cannot read $what $path"
  }
}

proc read_design {odb} {
  need_file $odb database
  if {![info exists ::env(SCRIPTS_DIR)]} {
    stop "no ORFS environment: run the check through the flow's make (run RUN_SCRIPT=...)"
  }
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  # OWN_KIT names the views' library list, whose SEQ copies let clock gates pass the clock with
  # their test enable held at 1, as sign-off reads them.
  if {[input OWN_KIT ""] ne ""} {
    need_file $::env(OWN_KIT) "library list"
    source $::env(OWN_KIT)
    define_corners slow fast
    foreach {corner key} {slow SS fast FF} {
      foreach lib [dict get $corner_libs $key] {
        read_liberty -corner $corner $lib
      }
    }
    note "libraries from $::env(OWN_KIT)"
  } else {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  if {[catch {read_db $odb} message]} {
    stop "cannot load $odb: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    stop "no block in $odb"
  }
  source $::env(LAYER_PARASITICS_FILE)
}

# The margin ladder as flow/tech_setup.tcl generated it into build/tech/tech.mk.
proc read_margins {} {
  set path [input TECH_MK [file join $::repo build/tech/tech.mk]]
  need_file $path "the margin ladder"
  set channel [open $path]
  set text [read $channel]
  close $channel
  set margins {}
  foreach name {PLACE_SETUP_MARGIN CTS_SETUP_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN} {
    if {![regexp -line "^\\s*$name\\s*\[:?\]?=\\s*(\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
      stop "no numeric $name in $path"
    }
    dict set margins $name $value
  }
  return $margins
}

# The mode's SDC, read as the flow reads it at the stage: after the tree, with ::clock_tree_built
# set, so the port budgets count from the mean clock arrival and every clock is propagated.
proc read_mode_sdc {sdc tree_built} {
  need_file $sdc SDC
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  utl::teeStringBegin
  set code [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$code} {
    stop "cannot read $sdc: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {not found|matches no|No such} $line]} {
      stop "$sdc: [string trim $line]"
    }
  }
  foreach clock [sta::all_clocks] {
    set propagated [$clock is_propagated]
    if {$propagated != $tree_built} {
      stop "clock [sta::get_name $clock] is [expr {$propagated ? "propagated" : "ideal"}] after reading $sdc"
    }
  }
}

proc stage_odb {stage} {
  return [file join $::results [dict get {place 3_place.odb cts 4_cts.odb route 6_final.odb} $stage]]
}

# Parasitics as each stage had them. The CTS step estimated the tree on M5 (flow/cts_pre.tcl).
proc stage_parasitics {stage odb} {
  switch $stage {
    place {
      estimate_parasitics -placement
      return "placement parasitics"
    }
    cts {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      return "placement parasitics, clock wires on M5"
    }
    route {
      set spef [input CHECK_SPEF [file rootname $odb].spef]
      need_file $spef SPEF
      foreach corner [sta::scenes] {
        if {[catch {read_spef -corner $corner $spef} message]} {
          stop "cannot read $spef for $corner: $message"
        }
      }
      # A macro output on a net without loads, or an output on no net, has nothing to annotate.
      utl::redirectStringBegin
      report_parasitic_annotation -report_unannotated
      set log [utl::redirectStringEnd]
      if {![regexp {Found (\d+) unannotated drivers} $log] || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
        stop "no parasitic annotation summary after reading $spef"
      }
      set missing {}
      foreach line [split $log \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
          continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          lappend missing $name
          continue
        }
        # The tree's dummy loads (clkload*) drive no net at all.
        if {[$pin net] eq "NULL"} {
          continue
        }
        set net [$pin net]
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
          lappend missing $name
        }
      }
      if {[llength $missing] || $partial > 0} {
        stop "[llength $missing] loaded drivers without parasitics and $partial partly annotated after reading $spef: [lrange $missing 0 4]"
      }
      return "parasitics from [file tail $spef] at every corner, every loaded driver annotated"
    }
    default {
      stop "unknown stage $stage (place, cts or route)"
    }
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# A slack that no path sets (OpenSTA's infinity) or a non-number is no figure.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}
