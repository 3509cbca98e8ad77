utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
unset_case_analysis [get_ports scan_en]

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database, so this session only chooses the swaps;
# eco_apply.tcl makes them on a fresh copy of the routed database.
set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
# One read for each corner: read once, the fast corner's hold read about 3 ps under sign-off's.
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

# VT SWAPS
# Twins of one cell share footprint and pins, so the routed wires stand as they are; only the GDS
# changes. Setup: cells on paths under the routing margin go to SLVT. Hold: cells on paths under
# the hold margin go to RVT, the slowest flavour. Clock-tree cells and registers are left alone (a later round
# slows the launching registers of hold paths that have no data cell left to slow), and a round
# that makes the other side, or hold itself, worse than before is taken back.
set setup_target $::env(ECO_SETUP_TARGET)
set block [ord::get_db_block]
set swaps {}
set kept_back {}

proc twin {master_name flavour} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$flavour" name]} { return "" }
  if {$name eq $master_name || [[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

# Data-path cells of a path, from its endpoint back to the launching register or port. Registers
# are left out, since a slower flop can need more hold at its own D and SI pins. With registers in
# and no setup filter (below), run 09's only hold round of 424 cells was taken back whole; without
# either, 60 cells went to RVT and hold rose from 6.2 to 10.5 ps on the same database.
proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} break
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^ICG} [$master getName]]} break
    if {[regexp {^(SDF|DFF)} [$master getName]]} break
    lappend cells [list $inst [$pin instance]]
  }
  return $cells
}

proc swap_round {paths flavour} {
  upvar swaps swaps kept_back kept_back
  set changed {}
  foreach path_end $paths {
    foreach cell [data_cells $path_end] {
      lassign $cell inst sta_inst
      set name [$inst getName]
      if {[dict exists $changed $name] || [dict exists $kept_back $name]} continue
      set master [[$inst getMaster] getName]
      set new [twin $master $flavour]
      if {$new eq ""} continue
      dict set changed $name [list $sta_inst $master $new]
    }
  }
  # A hold swap slows every path through the cell, so a cell that also carries a path within
  # 30 ps of the setup target stays as it is.
  if {$flavour eq "R"} {
    dict for {name entry} $changed {
      set worst ""
      foreach pin [get_pins -of_objects [lindex $entry 0] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && [string is double $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      if {$worst ne "" && $worst < $::env(ECO_SETUP_TARGET) + 30.0} {
        dict unset changed $name
        dict set kept_back $name $entry
      }
    }
  }
  # Path ends go stale once a cell changes, so the swaps wait until every path is read.
  dict for {name entry} $changed {
    replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 2]] 0]
  }
  return $changed
}

proc take_back {changed} {
  dict for {name entry} $changed {
    replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 1]] 0]
  }
}

# A cell swapped twice keeps its first master as the one to swap from.
proc record_swaps {changed} {
  upvar swaps swaps
  dict for {name entry} $changed {
    if {[dict exists $swaps $name]} {
      lset entry 1 [lindex [dict get $swaps $name] 1]
    }
    dict set swaps $name $entry
  }
}

proc slack_ps {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

utl::info FLW 939 [format "eco: before the swaps setup WNS %.1f ps, hold WNS %.1f ps" [slack_ps max] [slack_ps min]]
for {set round 1} {$round <= 12} {incr round} {
  # Any other slack query turns the path ends stale, so it comes first.
  set hold_before [slack_ps min]
  set paths [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 300 \
    -endpoint_path_count 1 -slack_max $setup_target]
  if {![llength $paths]} { break }
  set changed [swap_round $paths SL]
  if {![dict size $changed]} { break }
  if {[slack_ps min] < 0.0 && [slack_ps min] < $hold_before} {
    take_back $changed
    set kept_back [dict merge $kept_back $changed]
    utl::info FLW 940 "eco: setup round $round took back [dict size $changed] swaps"
    continue
  }
  record_swaps $changed
  utl::info FLW 941 [format "eco: setup round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
    $round [dict size $changed] [slack_ps max] [slack_ps min]]
}

for {set round 1} {$round <= 12} {incr round} {
  set setup_before [slack_ps max]
  set hold_before [slack_ps min]
  set paths [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count 300 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)]
  if {![llength $paths]} { break }
  set changed [swap_round $paths R]
  if {![dict size $changed]} { break }
  set setup_now [slack_ps max]
  set hold_now [slack_ps min]
  if {($setup_now < $setup_target && $setup_now < $setup_before) || $hold_now < $hold_before} {
    take_back $changed
    set kept_back [dict merge $kept_back $changed]
    utl::info FLW 940 [format "eco: hold round %d took back %d swaps (setup %.1f ps, hold %.1f ps, before %.1f and %.1f ps)" \
      $round [dict size $changed] $setup_now $hold_now $setup_before $hold_before]
    continue
  }
  record_swaps $changed
  utl::info FLW 941 [format "eco: hold round %d, %d cells to RVT, setup %.1f ps, hold %.1f ps" \
    $round [dict size $changed] [slack_ps max] [slack_ps min]]
}

# LAUNCH REGISTERS
# A hold path with no data cell left to slow keeps its slack through the hold rounds: a scan hop
# from one register's output straight to the next one's SI, or a register feeding another through
# a cell already on RVT. Run 10's routed database stayed at 7.3 ps in this session (8.1 ps in the
# own check) on such paths, a scan hop between two units and a store's write data. The launching
# register of each path still under the hold target goes to RVT, which lengthens its clock-to-output,
# unless any of its pins carries a path within 30 ps of the setup target; a round is taken back if
# setup falls under its target or hold gets worse.
for {set round 1} {$round <= 3} {incr round} {
  set setup_before [slack_ps max]
  set hold_before [slack_ps min]
  set changed {}
  foreach path_end [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count 300 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set sta_inst [[get_property $path_end startpoint] instance]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || $inst eq ""} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    if {[dict exists $changed $name] || [dict exists $kept_back $name]} continue
    set new [twin $master R]
    if {$new eq ""} continue
    dict set changed $name [list $sta_inst $master $new]
  }
  # A slower flop also needs more setup at its own D and SI pins, so every data pin counts.
  dict for {name entry} $changed {
    set worst ""
    foreach pin [get_pins -of_objects [lindex $entry 0]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && [string is double $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst ne "" && $worst < $setup_target + 30.0} {
      dict unset changed $name
      dict set kept_back $name $entry
    }
  }
  if {![dict size $changed]} { break }
  dict for {name entry} $changed {
    replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 2]] 0]
  }
  set setup_now [slack_ps max]
  set hold_now [slack_ps min]
  if {($setup_now < $setup_target && $setup_now < $setup_before) || $hold_now < $hold_before} {
    take_back $changed
    set kept_back [dict merge $kept_back $changed]
    utl::info FLW 940 [format "eco: launch register round %d took back %d swaps (setup %.1f ps, hold %.1f ps, before %.1f and %.1f ps)" \
      $round [dict size $changed] $setup_now $hold_now $setup_before $hold_before]
    break
  }
  record_swaps $changed
  utl::info FLW 950 [format "eco: launch register round %d, %d registers to RVT, setup %.1f ps, hold %.1f ps: %s" \
    $round [dict size $changed] $setup_now $hold_now [lrange [dict keys $changed] 0 9]]
  # A round slows the launch of every path it touches, so it stands even when the worst path of this
  # session stays where it was: on run 11's routed database the first round of 331 registers left
  # that at 9.6 ps and was taken back, and sign-off then read 9.7 ps on the scan hop from
  # u_matched.taps[0][20]_reg, a register that run 10's first round had put on RVT. On run 10's
  # database, two more rounds of 242 and 214 registers gained nothing, so a round that gains under
  # 0.1 ps ends the rounds.
  if {$hold_now < $hold_before + 0.1} { break }
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin has a BUFx12 of its own (flow/cts_post.tcl), and an SRAM input needs 50 ps of
# hold. After routing, that buffer clocked the corrections store and the upper register file up to
# 39 ps after the enable registers that feed them, and three enables stayed 7.6 to 8.9 ps short of
# the hold margin on paths of two cells (run 09). The clock buffer of every SRAM with an input under
# the hold margin goes to SLVT, which clocks it earlier; the round is taken back if setup falls
# under its target or hold gets worse.
set hold_before [slack_ps min]
set setup_before [slack_ps max]
set changed {}
foreach path_end [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
  set macro [sta::sta_to_db_inst [[get_property $path_end endpoint] instance]]
  if {$macro eq "NULL" || $macro eq "" || ![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set new [twin $master SL]
      if {![string match BUF* $master] || $new eq "" || [dict exists $changed $name]} continue
      dict set changed $name [list [lindex [get_cells $name] 0] $master $new]
    }
  }
}
if {[dict size $changed]} {
  dict for {name entry} $changed {
    replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 2]] 0]
  }
  set setup_now [slack_ps max]
  set hold_now [slack_ps min]
  if {($setup_now < $setup_target && $setup_now < $setup_before) || $hold_now < $hold_before} {
    take_back $changed
    utl::info FLW 940 [format "eco: SRAM clock round took back %d swaps (setup %.1f ps, hold %.1f ps)" \
      [dict size $changed] $setup_now $hold_now]
  } else {
    record_swaps $changed
    utl::info FLW 949 [format "eco: SRAM clock round, %d buffers to SLVT, setup %.1f ps, hold %.1f ps: %s" \
      [dict size $changed] $setup_now $hold_now [dict keys $changed]]
  }
}

# SLEW
# The scan reorder leaves a few long chain hops, whose far pins can pass the kit's 320 ps slew
# limit once extracted (run 06a: 343 ps at a scan-out port buffer). The driver of every pin over
# 300 ps goes to SLVT; a round that takes hold under its margin or below where it was is taken back.
set slew_target 300
for {set round 1} {$round <= 3} {incr round} {
  set hold_before [slack_ps min]
  set_max_transition $slew_target [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set_max_transition 320 [current_design]
  set changed {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} continue
    set sta_inst [$driver instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [$inst getName]
    if {[dict exists $changed $name] || [dict exists $kept_back $name]} continue
    set master [[$inst getMaster] getName]
    set new [twin $master SL]
    if {$new eq ""} continue
    dict set changed $name [list $sta_inst $master $new]
  }
  if {![dict size $changed]} { break }
  dict for {name entry} $changed {
    replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 2]] 0]
  }
  set hold_now [slack_ps min]
  if {$hold_now < $hold_before && $hold_now < $::env(HOLD_SLACK_MARGIN)} {
    take_back $changed
    set kept_back [dict merge $kept_back $changed]
    utl::info FLW 940 "eco: slew round $round took back [dict size $changed] swaps"
    continue
  }
  record_swaps $changed
  utl::info FLW 943 [format "eco: slew round %d, %d drivers to SLVT: %s" $round [dict size $changed] [dict keys $changed]]
}
set_max_transition $slew_target [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators
set report [utl::redirectStringEnd]
set_max_transition 320 [current_design]
set over [regexp -all -inline -line {^\S+\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report]
utl::info FLW 945 "eco: [llength $over] pins over $slew_target ps slew after the swaps: [lrange $over 0 19]"

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps at TT. The far pin of one leaf read 66.5 ps at
# SS here and 61.0 ps at TT (run 07), the next pins under 59.5 ps at SS. The driver of every
# register clock pin over 58 ps at SS goes to SLVT, which sharpens the edge by about 3 ps there
# (66.5 to 63.8 ps on run 07); the rest of the far pin's slew is the leaf wire's. Faster
# buffers further up moved nothing on run 07, so they are left alone.
set clock_slew_target 58.0

proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set hold_before [slack_ps min]
set changed {}
foreach pin [all_registers -clock_pins] {
  set slew [clock_pin_slew $pin]
  if {$slew <= $clock_slew_target} continue
  set driver ""
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver $candidate
  }
  if {$driver eq ""} continue
  set sta_inst [$driver instance]
  set master [get_property [get_property $sta_inst liberty_cell] name]
  set new [twin $master SL]
  if {![string match BUF* $master] || $new eq ""} {
    utl::warn FLW 946 [format "eco: clock pin %s at %.1f ps, its driver %s has no faster twin" [get_full_name $pin] $slew $master]
    continue
  }
  dict set changed [[sta::sta_to_db_inst $sta_inst] getName] [list $sta_inst $master $new]
}
if {[dict size $changed]} {
  dict for {name entry} $changed {
    replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 2]] 0]
  }
  set hold_now [slack_ps min]
  if {$hold_now < $hold_before && $hold_now < $::env(HOLD_SLACK_MARGIN)} {
    take_back $changed
    utl::info FLW 940 "eco: clock slew round took back [dict size $changed] swaps"
  } else {
    record_swaps $changed
    utl::info FLW 947 [format "eco: clock slew round, %d leaf drivers to SLVT: %s" [dict size $changed] [dict keys $changed]]
  }
}
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_clock_slew [expr {max($worst_clock_slew, [clock_pin_slew $pin])}]
}
utl::info FLW 948 [format "eco: worst register clock-pin slew %.1f ps after the swaps" $worst_clock_slew]

# HOLD BUFFERS
# A hold path that no swap can slow gets a delay buffer in front of its endpoint pin. Run 12 kept
# 8.7 ps at FF on scan_in_frm[1] to packet_payload[222]_reg/SI, a path of RVT cells into a
# register clocked 22 ps after the port budget's reference. The buffers are chosen here on the
# extracted parasitics (their own new nets are not yet extracted), and eco_apply.tcl makes them
# with an incremental route. An endpoint gets up to three, each only while its setup slack stays
# a buffer's delay at SS above the setup target.
set hold_cell $::env(ECO_HOLD_CELL)
set hold_ends {}
foreach path_end [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count 300 \
  -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
  set name [get_full_name [get_property $path_end endpoint]]
  if {[get_ports -quiet $name] eq ""} {
    lappend hold_ends $name
  }
}
set hold_buffers {}
set index 0
foreach name $hold_ends {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set count 0
  set hold_start [get_property $pin slack_min]
  set setup_start [get_property $pin slack_max]
  while {$count < 3 && [get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN) \
    && [get_property $pin slack_max] > $setup_target + $::env(ECO_HOLD_SETUP_ROOM)} {
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_probe_$index -net_name eco_hold_probe_net_$index
    incr index
    incr count
  }
  utl::info FLW 951 [format "eco: hold endpoint %s, %d buffers, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
    $name $count $hold_start [get_property $pin slack_min] $setup_start [get_property $pin slack_max]]
  if {$count} {
    lappend hold_buffers [list $name $count]
  }
}
set channel [open [file join $::env(RESULTS_DIR) 5_4_eco_hold.txt] w]
foreach entry $hold_buffers {
  puts $channel [join $entry " "]
}
close $channel
utl::info FLW 952 [format "eco: %d endpoints get hold buffers; hold WNS %.1f ps with them, setup WNS %.1f ps" \
  [llength $hold_buffers] [slack_ps min] [slack_ps max]]

set channel [open [file join $::env(RESULTS_DIR) 5_4_eco_swaps.txt] w]
dict for {name entry} $swaps {
  if {[lindex $entry 1] ne [lindex $entry 2]} {
    puts $channel "$name [lindex $entry 1] [lindex $entry 2]"
  }
}
close $channel
utl::info FLW 942 [format "eco: %d cells swapped; setup WNS %.1f ps, hold WNS %.1f ps" \
  [dict size $swaps] [slack_ps max] [slack_ps min]]
file delete $spef
