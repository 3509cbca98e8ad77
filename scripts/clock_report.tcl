source [file join [file dirname [info script]] own_checks_lib.tcl]
set check_name clock_report

# INPUTS
set stage [input CHECK_STAGE cts]
if {$stage ni {cts route}} {
  stop "CHECK_STAGE is $stage: the clock report needs a built tree (cts or route)"
}
set mode [input CHECK_MODE func]
set sdc [input CHECK_SDC [file join $::repo constraints $mode.sdc]]
set odb [input CHECK_DATABASE [stage_odb $stage]]
set port_spread_limit 30.0                              ;# ps, design review R5
read_pending

# LIMITS
# Specification, Clock trees table. They hold after the tree and after routing alike.
set insertion_limit {clk_mod 320.0 clk_frm 220.0}       ;# ps at SS, latest register
set skew_limit 80.0                                     ;# ps at SS, all registers of a clock
set tree_slew_limit 60.0                                ;# ps at every tree pin and corner
set limit_corner slow

# DESIGN AND CONSTRAINTS
read_design $odb
stage_parasitics $stage $odb
read_mode_sdc $sdc 1
set parasitics [stage_parasitics $stage $odb]
note "$stage stage, mode $mode ([file tail $sdc]), propagated clocks, $parasitics, $odb"
set corners [sta::scenes]
if {$limit_corner ni $corners} {
  stop "no $limit_corner corner among [join $corners {, }] to judge insertion and skew at"
}
note "corners [join $corners {, }]; insertion and skew judged at $limit_corner, tree slew at each"

# UTILIZATION
# Standard cells are every instance but macros, fillers and decaps; taps count as cells.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= $macro_area || $cell_area <= 0} {
  stop [format "no sensible areas: core %.1f um2, macros %.1f um2, cells %.1f um2" $core_area $macro_area $cell_area]
}
puts [format "figure utilization %.1f%%: standard cells %.1f um2 over core %.1f um2 less macros %.1f um2" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
puts [format "figure utilization with macros %.1f%%: %.1f um2 over core %.1f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area + $macro_area}] $core_area]

# CLOCK NETWORK
# Every pin that the clock reaches as a clock, found forward from its source through buffers and
# clock gates; a register's clock pin ends the walk.
proc clock_network {clock} {
  set todo {}
  foreach pin [$clock sources] {
    lappend todo $pin
  }
  set found [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo pin]
    set name [get_full_name $pin]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        if {[sta::is_clock $next]} {
          lappend todo $next
        }
      }
      $edges finish
    }
  }
  return $found
}

# Latency of the rising clock edge at a pin, midway between its early and late arrival, per corner.
proc rise_latency {pin clock_name} {
  set clock [sta::find_clock $clock_name]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner name] || $name ne $clock_name} {
        continue
      }
      dict lappend times $corner [expr {[$path arrival] - [$clock time rise]}]
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    ps [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }]
}

# INSERTION DELAY, SKEW AND SLEW
# The SDC's clock-path transition limit binds where it is tighter than the specification's.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set sdc_slew_limit ""
foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $sdc_text] {
  set value ""
  foreach word [lrange $line 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    stop "$sdc: no limit read from: [string trim $line]"
  }
  set sdc_slew_limit $value
}
if {$sdc_slew_limit eq ""} {
  set slew_limit $tree_slew_limit
  note "[file tail $sdc] sets no clock-path transition limit; tree slew judged against the specification's $tree_slew_limit ps"
} else {
  set slew_limit [expr {min($sdc_slew_limit, $tree_slew_limit)}]
  note "[file tail $sdc] limits clock-path transition to $sdc_slew_limit ps; tree slew judged against $slew_limit ps"
}

# Kinds of tree pin, by cell and by the names that flow/cts_post.tcl gives its own buffers.
set macro_masters [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]
set buffer_kinds {
  sram_clock "SRAM clock buffers"
  gate_delay "gate delay buffers"
  far_clock "far register buffers"
  port_clock "port register buffers"
}
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set inst [$pin instance]
  set inst_name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {$cell in $::macro_masters} {
    return macros
  }
  if {[dict exists $::register_of $inst_name]} {
    return registers
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  if {[regexp {^([a-z_]+)_\d+$} $inst_name -> prefix] && [dict exists $::buffer_kinds $prefix]} {
    return [dict get $::buffer_kinds $prefix]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return "tree buffers and inverters"
  }
  return "other cells ($cell)"
}

# Every pin that some clock must reach: register, macro and clock-gate clock pins, and the inputs
# of the buffers that the clock step adds by name.
set registers [dict create]
set register_of [dict create]
set expected [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [$pin instance] ref_name] ni $macro_masters} {
    dict set registers $name 1
    dict set register_of [get_full_name [$pin instance]] $name
    dict set expected $name registers
  } else {
    dict set expected $name macros
  }
}
# Names come from the timer, since the database escapes the brackets of hierarchical names.
foreach inst [get_cells -hierarchical *] {
  set inst_name [get_full_name $inst]
  if {[string match ICG* [get_property $inst ref_name]]} {
    dict set expected $inst_name/CLK "clock gates"
  } elseif {[regexp {^([a-z_]+)_\d+$} $inst_name -> prefix] && [dict exists $buffer_kinds $prefix]} {
    dict set expected $inst_name/A [dict get $buffer_kinds $prefix]
  }
}
set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set macro_clocked [llength [lsort -unique [lmap {name kind} $expected {expr {$kind eq "macros" ? [file dirname $name] : [continue]}}]]]
check [expr {$macro_clocked == $macro_count}] "$mode: $macro_clocked of $macro_count macros have a clock pin" clock_tree_coverage

# Arrivals exist only after a timing update, which a slack query forces.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set latency [dict create]
set means [dict create]
set reached [dict create]
foreach clock [sta::all_clocks] {
  set clock_name [sta::get_name $clock]
  set network [clock_network $clock]
  set kinds [dict create]
  dict for {name pin} $network {
    dict incr kinds [pin_kind $pin]
    dict set reached $name 1
  }
  note "$mode $clock_name [dict size $network] tree pins at [join [lmap {kind count} [lsort -stride 2 $kinds] {string cat $kind " " $count}] {, }]"
  set sinks [dict filter $network script {name pin} {dict exists $registers $name}]
  if {![dict size $sinks]} {
    stop "$mode $clock_name: no register clock pin reached"
  }
  set repeaters [dict filter $network script {name pin} {
    expr {[sta::Pin_is_driver $pin] && [regexp {^(BUF|INV|CKINV|HB)} [get_property [$pin instance] ref_name]]}
  }]
  if {![dict size $repeaters]} {
    stop "$mode $clock_name: no buffer between the clock source and its [dict size $sinks] registers, so no tree to report"
  }
  if {![dict exists $insertion_limit $clock_name]} {
    stop "$mode $clock_name: no insertion limit for this clock"
  }
  dict for {name pin} $sinks {
    dict for {corner value} [rise_latency $pin $clock_name] {
      dict set latency $clock_name $name $corner $value
    }
  }
  foreach corner $corners {
    set values {}
    set unclocked {}
    set latest ""
    dict for {name pin} $sinks {
      if {[dict exists $latency $clock_name $name $corner]} {
        set value [dict get $latency $clock_name $name $corner]
        if {![llength $values] || $value > [tcl::mathfunc::max {*}$values]} {
          set latest $name
        }
        lappend values $value
      } else {
        lappend unclocked $name
      }
    }
    check [expr {![llength $unclocked]}] [format "%s %s %s rising edge at %d of %d register clock pins%s" \
      $mode $clock_name $corner [llength $values] [dict size $sinks] \
      [expr {[llength $unclocked] ? ", none at [lindex $unclocked 0] and [expr {[llength $unclocked] - 1}] more, left out below" : ""}]] \
      clock_registers_unclocked
    if {![llength $values]} {
      stop "$mode $clock_name $corner: no register clock pin with a rising clock edge"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    dict set means $clock_name $corner $mean
    puts [format "figure %s %s %s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d register clock pins, %d tree repeaters" \
      $mode $clock_name $corner $low $mean $high $skew [llength $values] [dict size $repeaters]]
    if {$corner eq $limit_corner} {
      set limit [dict get $insertion_limit $clock_name]
      check [expr {$high <= $limit}] [format "%s %s %s insertion %.1f ps at the latest register %s, at most %s ps" \
        $mode $clock_name $corner $high $latest $limit] clock_insertion
      check [expr {$skew <= $skew_limit}] [format "%s %s %s skew %.1f ps over %d register clock pins, at most %s ps" \
        $mode $clock_name $corner $skew [llength $values] $skew_limit] clock_skew
    }

    set scene [list [sta::find_scene $corner]]
    set worst -1
    set worst_pin ""
    set over 0
    dict for {name pin} $network {
      set pin_worst -1
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge $scene max 0 3]
          if {![string is double -strict $slew]} {
            stop "$mode $clock_name $corner: no slew at $name"
          }
          set pin_worst [expr {max($pin_worst, $slew)}]
        }
      }
      if {$pin_worst > $slew_limit} {
        incr over
      }
      if {$pin_worst > $worst} {
        set worst $pin_worst
        set worst_pin $name
      }
    }
    check [expr {$worst <= $slew_limit}] [format "%s %s %s tree slew worst %.1f ps at %s (%s), %d of %d tree pins over %s ps" \
      $mode $clock_name $corner $worst $worst_pin [pin_kind [dict get $network $worst_pin]] $over [dict size $network] $slew_limit] clock_slew
  }
}

# Every expected pin must lie in some clock's network, or its slew and arrival went unjudged.
set missed [dict create]
dict for {name kind} $expected {
  if {![dict exists $reached $name]} {
    dict lappend missed $kind $name
  }
}
set expected_kinds [dict create]
dict for {name kind} $expected {
  dict incr expected_kinds $kind
}
dict for {kind count} $expected_kinds {
  set lost [expr {[dict exists $missed $kind] ? [dict get $missed $kind] : {}}]
  check [expr {![llength $lost]}] [format "%s: %d of %d %s reached by a clock%s" $mode [expr {$count - [llength $lost]}] $count $kind \
    [expr {[llength $lost] ? ", not [join [lrange $lost 0 2] {, }]" : ""}]] clock_tree_coverage
}

# PORT REGISTERS
# Registers that start a path to an output port or end a path from an input port, as the mode
# times them. Their spread from the mean arrival is what the port budgets leave unpaid.
set port_registers [dict create]
set macro_ends 0
# A path between the two clocks is bounded with -ignore_clock_latency, so its registers' arrival
# does not matter and it is left out.
set crossing_ends 0
proc same_clock {path_end} {
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  expr {$launch ne "" && $capture ne "" && [get_name $launch] eq [get_name $capture]}
}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {![same_clock $path_end]} {
    incr crossing_ends
    continue
  }
  set inst_name [get_full_name [[get_property $path_end endpoint] instance]]
  if {![dict exists $register_of $inst_name]} {
    incr macro_ends
    continue
  }
  dict set port_registers [dict get $register_of $inst_name] [get_full_name [get_property $path_end startpoint]]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {![same_clock $path_end]} {
    incr crossing_ends
    continue
  }
  set inst_name [get_full_name [[get_property $path_end startpoint] instance]]
  if {![dict exists $register_of $inst_name]} {
    incr macro_ends
    continue
  }
  dict set port_registers [dict get $register_of $inst_name] [get_full_name [get_property $path_end endpoint]]
}
if {![dict size $port_registers]} {
  stop "$mode: no register on a port path"
}
note "$mode: [dict size $port_registers] port registers; left out: $macro_ends port paths at macros or ports, $crossing_ends between the clocks"

dict for {clock_name pins} $latency {
  set members [dict filter $port_registers script {name port} {dict exists $pins $name}]
  if {![dict size $members]} {
    note "$mode $clock_name: no port register"
    continue
  }
  foreach corner $corners {
    set mean [dict get $means $clock_name $corner]
    set worst -1
    set worst_pin ""
    set early 0.0
    set late 0.0
    foreach name [dict keys $members] {
      if {![dict exists $pins $name $corner]} {
        continue
      }
      set offset [expr {[dict get $pins $name $corner] - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      if {abs($offset) > $worst} {
        set worst [expr {abs($offset)}]
        set worst_pin "$name ([dict get $members $name])"
      }
    }
    if {$worst < 0} {
      check 0 "$mode $clock_name $corner: no clock arrival at any of its [dict size $members] port registers" clock_registers_unclocked
      continue
    }
    check [expr {$worst <= $port_spread_limit}] [format "%s %s %s port registers %+.1f to %+.1f ps from the mean %.1f ps, worst %.1f ps at %s, %d registers, at most %s ps" \
      $mode $clock_name $corner $early $late $mean $worst $worst_pin [dict size $members] $port_spread_limit] clock_port_registers
  }
}

verdict "$odb ($stage, $mode)"
