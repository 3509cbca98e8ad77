# Bad input for scripts/clock_report.tcl: a scratch copy of a database with clk_mod tree buffers
# swapped to the kit's slowest delay cell. SLOW_BUFFER=root takes every buffer on the port's net
# (the heads of the gate tree and of the register tree), which delays every register of the clock;
# SLOW_BUFFER=leaf takes the leaf buffer with the most loads, which delays only its own registers.
foreach name {IN_DB OUT_DB SLOW_BUFFER} {
  if {![info exists ::env($name)]} {
    puts "clock_slow_buffer: set $name"
    exit 1
  }
}
if {[file normalize $::env(OUT_DB)] eq [file normalize $::env(IN_DB)]} {
  puts "clock_slow_buffer: OUT_DB must be a scratch file, not the input"
  exit 1
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_mod] getNet]

switch $::env(SLOW_BUFFER) {
  root {
    set chosen {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend chosen [$iterm getInst]
      }
    }
  }
  leaf {
    set chosen {}
    set most 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_*_clk_mod* [$inst getName]]} {
        continue
      }
      set fanout [llength [[[$inst findITerm Y] getNet] getITerms]]
      if {$fanout > $most} {
        set most $fanout
        set chosen [list $inst]
      }
    }
  }
  default {
    puts "clock_slow_buffer: SLOW_BUFFER is root or leaf"
    exit 1
  }
}
if {![llength $chosen]} {
  puts "clock_slow_buffer: no $::env(SLOW_BUFFER) buffer of clk_mod found"
  exit 1
}

set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach inst $chosen {
  set old_master [[$inst getMaster] getName]
  if {$slow eq "NULL" || ![$inst swapMaster $slow]} {
    puts "clock_slow_buffer: cannot swap [$inst getName] to HB4xp67_ASAP7_75t_L"
    exit 1
  }
  puts "clock_slow_buffer: [$inst getName] ($old_master, [llength [[[$inst findITerm Y] getNet] getITerms]] pins on its net) now HB4xp67_ASAP7_75t_L"
}
write_db $::env(OUT_DB)
