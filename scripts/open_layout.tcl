# Opens a placed or routed layout for timing at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(LAYOUT_CORNER)
set database $::env(LAYOUT_DATABASE)
set constraints $::env(LAYOUT_SDC)
if {$corner ni {SS TT FF}} {
  error "corner '$corner' is none of SS, TT and FF"
}

read_db $database
set block [ord::get_db_block]

# Libraries of the corner. The SRAM views are typical only and serve every corner.
suppress_message STA 1212
foreach lib [string map [list _SS_ _${corner}_] $slow_libs] {
  if {![file exists $lib]} {
    error "no $corner library $lib"
  }
  read_liberty $lib
}
set_thread_count $thread_count

# A routed layout is timed on the parasitics extracted from it, with the clock
# tree propagated. A placed one, for trials, gets placement estimates and ideal
# clocks unless the caller propagates them. Parasitics come before the
# constraints, because the port delays follow the clock arrival that they give.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built $routed
read_sdc $constraints
if {$routed} {
  set_propagated_clock [all_clocks]
  puts "Layout: $database, routed, $corner corner"
} else {
  puts "Layout: $database, placed only (estimated wires), $corner corner"
}
