# INPUTS
set placed_odb build/orfs/results/asap7/goldenrod_cfr/base/3_3_place_gp.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}
set floorplan_odb build/orfs/results/asap7/goldenrod_cfr/base/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}
set flow_settings flow/config.mk
if {[info exists ::env(FLOW_SETTINGS)]} {
  set flow_settings $::env(FLOW_SETTINGS)
}

# REPORTING
# A miss whose key stands in signoff/pending is printed as open and does not fail the check.
set pending_keys {}
if {[file readable signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $channel
}

set failures 0
set open_items 0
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

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

foreach file [list $placed_odb $floorplan_odb $flow_settings] {
  if {![file readable $file]} {
    puts "FAIL  cannot read $file"
    exit 1
  }
}
read_db $placed_odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
check [expr {$aspect >= 1.24 && $aspect <= 1.26}] \
  "die [format {%.2f x %.2f um} $die_width $die_height], width over height [format %.3f $aspect] (1.24 to 1.26, long side east-west)"
check [expr {abs($die_width - 198.990) < 0.001 && abs($die_height - 159.300) < 0.001}] \
  "die [format {%.3f x %.3f um} $die_width $die_height], the outline fixed at RTL freeze is 198.990 x 159.300 um"

# UTILIZATION
# The starting utilization: every instance but fill (logic after scan substitution, ties, taps
# and macros) over the core area, on the floorplan database. Timing-driven global placement
# already buffers, so the placed database reads higher. The frozen netlist sized the outline at
# 54%, and the pipeline stages added after freeze raise it within the same outline.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
check [expr {$utilization >= 53.0 && $utilization <= 58.0}] \
  "starting utilization [format %.2f $utilization]% (instance area over core area at the floorplan, 53% at freeze to 58% with the later stages)"

# MACROS
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set core_middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set site [[lindex [$block getRows] 0] getSite]
set flush_x [expr {[$site getWidth] - 1}]    ;# no room for a site
set flush_y [expr {[$site getHeight] - 1}]   ;# no room for a row

set planned {fakeregfile_128x64 2 fakeram_256x128 2 fakeram7_64x28 1 fakeram_256x64 4}
set macros [dict map {name count} $planned {list}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
dict for {name instances} $macros {
  set wanted [expr {[dict exists $planned $name] ? [dict get $planned $name] : 0}]
  check [expr {[llength $instances] == $wanted}] "$name: [llength $instances] placed, $wanted planned"
}

proc by_position {instances axis} {
  set keyed {}
  foreach inst $instances {
    set box [$inst getBBox]
    lappend keyed [list [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# The side of the macro that its signal pins face, from where they lie on the placed instance.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set total [expr {$total + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$total / max($count, 1) < $middle ? "west" : "east"}]
}

set inside {}
foreach inst [concat {*}[dict values $macros]] {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend inside [$inst getName]
  }
}
check [expr {![llength $inside]}] "macros inside the core[expr {[llength $inside] ? ": not [some $inside]" : ""}]"

# Frame store on the west edge, the two read-data groups meeting at mid-height
set frame_store [by_position [dict get $macros fakeregfile_128x64] y]
if {[llength $frame_store] == 2} {
  lassign $frame_store lower upper
  foreach inst $frame_store {
    check [expr {abs([[$inst getBBox] xMin] - $core_x0) <= $flush_x}] "frame store [$inst getName] flush with the west core edge"
  }
  check [expr {[$lower getOrient] eq "R180"}] "lower frame store [$lower getName] in [$lower getOrient] (planned R180)"
  check [expr {[$upper getOrient] eq "MY"}] "upper frame store [$upper getName] in [$upper getOrient] (planned MY)"
  set seam [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2.0}]
  set offset [expr {abs($seam - $core_middle_y) / ($core_y1 - $core_y0)}]
  check [expr {$offset <= 0.10}] "frame store pair meets [format %.1f [expr {100 * $offset}]]% of the core height from mid-height (at most 10%)"
}

# Points and corrections on the north edge in the west half, pins facing away from each other
set stores [by_position [dict get $macros fakeram_256x128] x]
if {[llength $stores] == 2} {
  foreach inst $stores side {west east} {
    set box [$inst getBBox]
    check [expr {abs([$box yMax] - $core_y1) <= $flush_y}] "store [$inst getName] flush with the north core edge"
    check [expr {[$box xMax] <= $core_middle_x}] "store [$inst getName] in the west half"
    check [expr {[pin_side $inst] eq $side}] "store [$inst getName] pins face [pin_side $inst] (planned $side)"
  }
}

# Tap store on the north edge near the middle
foreach inst [dict get $macros fakeram7_64x28] {
  set box [$inst getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $core_middle_x) / ($core_x1 - $core_x0)}]
  check [expr {abs([$box yMax] - $core_y1) <= $flush_y}] "tap store [$inst getName] flush with the north core edge"
  check [expr {$offset <= 1.0 / 6}] "tap store [$inst getName] in the middle third of the core width"
}

# Centroid pairs in a row on the south edge, flush east, each pair facing its own channel
# The row reaches as far west as four macros and two tap-row channels need, so the check holds
# its east end to the core edge and its west end to the macros' width plus those channels.
set pairs [by_position [dict get $macros fakeram_256x64] x]
if {[llength $pairs] == 4} {
  set east_box [[lindex $pairs end] getBBox]
  set west_box [[lindex $pairs 0] getBBox]
  check [expr {abs([$east_box xMax] - $core_x1) <= $flush_x}] "centroid row flush with the east core edge"
  set pair_channel [expr {(14.0 + 2 * 1.4 + 0.05) * $dbu}]   ;# 14 um tap row, two row halos, one track
  set row_needed [expr {4 * ([$east_box xMax] - [$east_box xMin]) + 2 * $pair_channel}]
  set row_length [expr {[$east_box xMax] - [$west_box xMin]}]
  check [expr {$row_length <= $row_needed + $flush_x}] \
    "centroid row [format %.1f [expr {$row_length / $dbu}]] um long, four macros and two channels need [format %.1f [expr {$row_needed / $dbu}]] um"
  foreach inst $pairs side {east west east west} {
    set box [$inst getBBox]
    check [expr {abs([$box yMin] - $core_y0) <= $flush_y}] "centroid pair [$inst getName] flush with the south core edge"
    check [expr {[pin_side $inst] eq $side}] "centroid pair [$inst getName] pins face [pin_side $inst] (planned $side)"
    foreach store $stores {
      set other [$store getBBox]
      check [expr {[$box xMin] >= [$other xMax] || [$box xMax] <= [$other xMin]}] \
        "centroid pair [$inst getName] clear of [$store getName] in x"
    }
  }
}

# KEEP-OUTS
# Rows stop short of every macro side that faces the core, and a placement blockage lines each pin edge,
# so the hold buffers of the macro pins have room.
set rows [lmap row [$block getRows] {$row getBBox}]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set ring [expr {1.0 * $dbu}]
foreach inst [concat {*}[dict values $macros]] {
  set box [$inst getBBox]
  set gaps [dict create west {} south {} east {} north {}]
  set entering 0
  foreach row $rows {
    set across [expr {[$row xMin] < [$box xMax] && [$row xMax] > [$box xMin]}]
    set beside [expr {[$row yMin] < [$box yMax] && [$row yMax] > [$box yMin]}]
    if {$across && $beside} {
      incr entering
    } elseif {$across && [$row yMin] >= [$box yMax]} {
      dict lappend gaps north [expr {[$row yMin] - [$box yMax]}]
    } elseif {$across && [$row yMax] <= [$box yMin]} {
      dict lappend gaps south [expr {[$box yMin] - [$row yMax]}]
    } elseif {$beside && [$row xMin] >= [$box xMax]} {
      dict lappend gaps east [expr {[$row xMin] - [$box xMax]}]
    } elseif {$beside && [$row xMax] <= [$box xMin]} {
      dict lappend gaps west [expr {[$box xMin] - [$row xMax]}]
    }
  }
  set widths {}
  set narrow {}
  dict for {side values} $gaps {
    if {![llength $values]} {
      lappend widths "$side -"
      continue
    }
    set gap [tcl::mathfunc::min {*}$values]
    lappend widths [format "%s %.2f" $side [expr {$gap / $dbu}]]
    if {$gap < $ring} {
      lappend narrow $side
    }
  }
  check [expr {$entering == 0 && ![llength $narrow]}] \
    "macro [$inst getName] row-free ring [join $widths {, }] um (at least 1 um, no row inside)"

  set side [pin_side $inst]
  set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set lined 0
  foreach blockage $blockages {
    set touching [expr {$side eq "west" ? abs([$blockage xMax] - $edge) <= $flush_x : abs([$blockage xMin] - $edge) <= $flush_x}]
    if {$touching && [$blockage yMin] <= [$box yMin] + $flush_y && [$blockage yMax] >= [$box yMax] - $flush_y} {
      set lined 1
    }
  }
  check $lined "macro [$inst getName] pin edge ($side) lined by a placement blockage"
}

# PINS
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
set planned_edges {
  west {frm_* clk_frm}
  east {smp_* sym_strobe}
  north {clk_mod rst_* sts_* scan_*}
}
set misplaced {}
set unplanned {}
set too_high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  dict for {edge patterns} $planned_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
    continue
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
        lappend too_high $name
      }
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
    }
  }
  if {[lsort -unique $edges] ne $planned} {
    lappend misplaced "$name ([expr {[llength $edges] ? [join [lsort -unique $edges] /] : {not placed}}], planned $planned)"
  }
}
check [expr {![llength $unplanned]}] "every signal port has a planned edge[expr {[llength $unplanned] ? ": not [some $unplanned]" : ""}]"
check [expr {![llength $misplaced]}] "every pin on its planned edge[expr {[llength $misplaced] ? ": not [some $misplaced]" : ""}]"
check [expr {![llength $too_high]}] "every pin on M7 or below[expr {[llength $too_high] ? ": not [some [lsort -unique $too_high]]" : ""}]"

# LAYERS
set stream [open $flow_settings]
set settings [read $stream]
close $stream
set max_layer ""
foreach {line value} [regexp -all -inline -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $settings] {
  set max_layer $value
}
check [expr {$max_layer eq "M7"}] "MAX_ROUTING_LAYER in $flow_settings is [expr {$max_layer eq "" ? "not set" : $max_layer}] (planned M7)"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set above [lmap layer $layers {expr {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M9] getRoutingLevel] ? $layer : [continue]}}]
  check [expr {"M8" in $layers && "M9" in $layers && ![llength $above]}] \
    "supply [$net getName] straps on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}] (M8 and M9 needed, nothing above M9)"
}

# SCAN CHAINS
proc is_scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]
}

# Scan inputs and scan-out ports reached from a net through repeaters only.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    # A port flop also drives its own functional output, which is no scan load.
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $master] && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# The port that clocks a net, through the tree's repeaters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "nothing"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}

# The first flop of a cfr_sync or of a reset tree may feed nothing but its second stage.
set first_stage {(^|[./\\])(stage\\?\[0\\?\]|stage_0_|capture_n)}

if {$scan_flops == 0} {
  puts "note  no scan flops in $placed_odb, so the chains are not checked yet"
} else {
  set chained 0
  foreach {domain clock count} {mod clk_mod 8 frm clk_frm 2} {
    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
      set start [$block findBTerm "scan_in_${domain}\[$index\]"]
      set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
      set chain {}
      set end ""
      set fault ""
      while {$net ne "NULL" && $fault eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          set fault "[llength $loads] scan loads after [expr {[llength $chain] ? [[lindex $chain end] getName] : "the scan input"}]"
          break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
          set end [$object getName]
          break
        }
        if {[llength $chain] > $scan_flops} {
          set fault "a loop"
          break
        }
        lappend chain $object
        set net [[$object getFirstOutput] getNet]
      }
      if {$net eq "NULL" && $fault eq ""} {
        set fault "an unconnected scan input or output"
      }
      set label "scan_in_${domain}\[$index\]"
      if {$fault ne ""} {
        check 0 "chain from $label is broken: $fault"
        continue
      }
      check [string match "scan_out_${domain}*" $end] "chain from $label ends at $end"
      set foreign [lmap flop $chain {expr {[clock_port [[$flop findITerm CLK] getNet]] eq $clock ? [continue] : [$flop getName]}}]
      check [expr {![llength $foreign]}] "chain from $label clocked by $clock only[expr {[llength $foreign] ? ": not [some $foreign]" : ""}]"
      set last [lindex $chain end]
      set last_name [expr {$last eq "" ? "" : [$last getName]}]
      check [expr {![regexp $first_stage $last_name]}] "chain from $label ends on $last_name, no synchronizer first stage"
      lappend lengths [llength $chain]
      incr chained [llength $chain]
    }
    if {[llength $lengths] == $count} {
      set shortest [tcl::mathfunc::min {*}$lengths]
      set longest [tcl::mathfunc::max {*}$lengths]
      check [expr {$shortest > 0 && $longest <= 1.10 * $shortest}] \
        "$clock chain lengths [join $lengths { }] (longest at most 10% over the shortest)"
    }
  }
  puts "note  $chained of $scan_flops scan flops lie on the chains"
}

# VERDICT
if {$failures} {
  puts "check_floorplan: $failures checks failed on $placed_odb"
  exit 1
}
if {$open_items} {
  puts "check_floorplan: no failure, $open_items listed in signoff/pending, on $placed_odb"
} else {
  puts "check_floorplan: all checks passed on $placed_odb"
}
exit 0
