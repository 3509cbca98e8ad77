set block [ord::get_db_block]

# CHAINS PER DOMAIN
# clock port, chain count, scan-in and scan-out bus
set domains {
  clk_mod 8 scan_in_mod scan_out_mod
  clk_frm 2 scan_in_frm scan_out_frm
}

# CLOCK PORT OF A FLOP
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY DOMAIN
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend flops($port) $inst
  set domain([$inst getName]) $port
}
if {[llength $unclocked]} {
  utl::error FLW 930 "scan_stitch: [llength $unclocked] flops reach no clock port: [lrange $unclocked 0 9]"
}
set chain_clocks [lmap {clock count in_bus out_bus} $domains {set clock}]
foreach port [array names flops] {
  if {$port ni $chain_clocks} {
    utl::error FLW 935 "scan_stitch: [llength $flops($port)] flops on $port, which has no chains"
  }
}

# SYNCHRONIZER FIRST STAGES
# A cfr_sync stage[0] flop, or any flop fed straight from a flop of the other domain.
proc first_stage {inst} {
  if {[regexp {stage\\?\[0\\?\]} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
      if {[info exists ::scan_domain($source)] && $::scan_domain($source) ne $::scan_domain([$inst getName])} {
        return 1
      }
    }
  }
  return 0
}
array set ::scan_domain [array get domain]

# ORDER
# One chain for each horizontal band of equal flop count, walked in stripes of alternate direction.
set stripe 5.0
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain SCAN_IN SCAN_OUT CLOCK LENGTH PARITY, then flop POSITION INSTANCE from scan-in to scan-out"
puts $record "# Every SDFH shifts its SI inverted to QN, so PARITY is the inversion from scan-in to scan-out."

foreach {clock count in_bus out_bus} $domains {
  if {![info exists flops($clock)]} {
    utl::error FLW 931 "scan_stitch: no flops on $clock"
  }
  set placed {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    lappend placed [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set placed [lsort -real -index 2 $placed]
  set total [llength $placed]

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $placed $first $last]
    set bottom [lindex $band 0 2]
    set keyed {}
    foreach entry $band {
      lassign $entry inst x y
      set row [expr {int(($y - $bottom) / $stripe)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

    # No chain may end on a synchronizer's first stage, so the last flop that is not one is moved to the end.
    if {[first_stage [lindex $order end]]} {
      set keep [expr {[llength $order] - 2}]
      while {$keep >= 0 && [first_stage [lindex $order $keep]]} {
        incr keep -1
      }
      if {$keep < 0} {
        utl::error FLW 932 "scan_stitch: chain $chain of $clock holds only synchronizer first stages"
      }
      set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
    }

    # STITCH
    set scan_in [$block findBTerm "$in_bus\[$chain\]"]
    set scan_out [$block findBTerm "$out_bus\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 933 "scan_stitch: no port $in_bus\[$chain\] or $out_bus\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_bus\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne "NULL"} {
        $shift_in disconnect
      }
      $shift_in connect $net
      set net [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The scan output was tied low in the RTL, so its tie cell goes once the port is driven.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {![llength [$tie_net getBTerms]]} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tie_net
        }
      }
    }
    $scan_out connect $net

    set length [llength $order]
    puts $record "chain $in_bus\[$chain\] $out_bus\[$chain\] $clock $length [expr {$length % 2 ? "inverted" : "true"}]"
    set position 0
    foreach inst $order {
      puts $record "flop [incr position] [$inst getName]"
    }
    utl::info FLW 934 "scan_stitch: $in_bus\[$chain\] to $out_bus\[$chain\], $length flops"
  }
}
close $record

# SCAN PORT BUFFERS
# buffer_ports leaves out scan_en, which the SDC holds by case analysis, and the chains above are
# wired to the scan ports directly, so each scan port gets its buffer here.
# The names drop the port's brackets, which the SPEF reader does not match in an instance name.
proc port_buffer {block bterm master} {
  set port_net [$bterm getNet]
  set name [regsub -all {[][]} [$bterm getName] _]
  set inner_net [odb::dbNet_create $block "${name}_buffered"]
  set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $bterm disconnect
    $bterm connect $inner_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  }
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_*} [$bterm getName]]} continue
  port_buffer $block $bterm $buffer_master
  incr buffered
}
utl::info FLW 935 "scan_stitch: $buffered scan ports buffered"
