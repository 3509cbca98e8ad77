# PORTS
set channel [open $::env(VIEWS_PORTS)]
set ports [split [string trim [read $channel]] \n]
close $channel

# MODELS
set misses {}
foreach path $::env(VIEWS_LIBS) {
  read_liberty $path
  # The library is named after its file.
  set name [file rootname [file tail $path]]
  set library [sta::find_liberty $name]
  if {$library eq "NULL" || $library eq ""} {
    lappend misses "$path: no library $name"
    continue
  }
  set cell [$library find_liberty_cell goldenrod_cfr]
  if {$cell eq "NULL" || $cell eq ""} {
    lappend misses "$name: no cell goldenrod_cfr"
    continue
  }
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![$port is_bus]} {
      lappend pins [$port name]
      continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} { lappend pins [[$members next] name] }
    $members finish
  }
  $iterator finish
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set arcs [llength [$cell timing_arc_sets]]
  foreach port $ports {
    if {$port ni $pins} { lappend misses "$name: port $port missing" }
  }
  foreach role {{Reg Clk to Q} setup hold} {
    if {![dict exists $roles $role]} { lappend misses "$name: no $role arcs" }
  }
  set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
  set summary [join [lmap {role count} $roles { format "%s %d" $role $count }] ", "]
  puts [format "views: %s read back, %d pins (%d ports expected, also %s), %d arc sets: %s" \
    $name [llength $pins] [llength $ports] [expr {[llength $extra] ? [join $extra ,] : "none"}] $arcs $summary]
}
foreach miss $misses { puts "views: Liberty FAIL $miss" }
if {[llength $misses]} { exit 1 }
