# ECO step 5: clocks of the new flops, and the tree measured before and after at SS and FF

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

load_design 4_scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set edits [read_edits $::env(ECO_EDITS)]

# Port registers of the configuration clock, which sign-off balances like
# those of the pixel clock
proc config_port_registers {} {
  set pins {}
  foreach cell [concat \
    [get_fanin -to [get_ports {cfg_ack cfg_rdata*}] -startpoints_only -flat -only_cells] \
    [get_fanout -from [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}] -endpoints_only -flat -only_cells]] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_config_port_skew {} {
  set pins [config_port_registers]
  foreach scene {slow fast} {
    set arrivals [dict values [register_arrivals clk_cfg $scene]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offsets [lmap pin $pins {expr {[clock_arrival $pin $scene clk_cfg] - $mean}}]
    puts [format "Clock clk_cfg at %s: mean arrival %.1f ps, skew %.1f ps over %d registers; port registers %d,\
      offsets %+.1f to %+.1f ps" $scene $mean \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals] \
      [llength $pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

proc report_tree {title} {
  puts "\n$title"
  estimate_parasitics -placement
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  report_port_skew clk_pix
  report_config_port_skew
}

report_tree "Clock tree before the ECO's flops join it"

# Leaf buffers of a clock that are not behind a clock gate, with their loads
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "name == CLK"] {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $driver] && [string match BUF* [get_property $driver ref_name]]} {
      dict incr leaves [get_full_name $driver]
    }
  }
  set ungated {}
  dict for {leaf count} $leaves {
    set inst [$::block findInst $leaf]
    if {![is_gated_buffer $inst]} {
      lappend ungated $inst $count
    }
  }
  return $ungated
}

proc is_gated_buffer {inst} {
  while {$inst ne ""} {
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set inst [driver_inst [$input getNet]]
  }
  return 0
}

proc distance_to {inst x y} {
  lassign [inst_centre $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# Groups of at most a leaf's load, split across the longer side until they fit
proc split_groups {flops limit} {
  if {[llength $flops] <= $limit} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex [inst_centre $flop] 0}]
  set ys [lmap flop $flops {lindex [inst_centre $flop] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap flop $flops {list [lindex [inst_centre $flop] $axis] $flop}]]
  set half [expr {[llength $keyed] / 2}]
  return [concat \
    [split_groups [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}] $limit] \
    [split_groups [lmap pair [lrange $keyed $half end] {lindex $pair 1}] $limit]]
}

# The new holding bits load on the same edge as the other 144, so they join
# the holding register's own leaves. Each leaf takes three at most, because a
# leaf that took all 32 ran 26 ps late.
set holding_pattern {u_cfg_cdc.s_hold*}
set holding_room 3
set holding_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match $holding_pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"
      && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict set holding_leaves [driver_inst [[$inst findITerm CLK] getNet]] 0
  }
}
set leaf_flops [dict create]
foreach {name clock} [dict get $edits clock] {
  set flop [find_instance $name]
  if {![string match $holding_pattern $name]} {
    dict lappend leaf_flops $clock $flop
    continue
  }
  lassign [inst_centre $flop] x y
  set nearest ""
  dict for {leaf added} $holding_leaves {
    if {$added < $holding_room && ($nearest eq "" || [distance_to $leaf $x $y] < [distance_to $nearest $x $y])} {
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no holding register leaf has room for $name"
  }
  [$flop findITerm CLK] connect [[$nearest findITerm Y] getNet]
  dict incr holding_leaves $nearest
}
puts "New holding bits on the holding register's leaves: [expr {[llength [dict get $edits clock]] / 2 - \
  [tcl::mathop::+ 0 {*}[lmap {clock flops} $leaf_flops {llength $flops}]]}]"

# The other new flops get leaf buffers of their own, fed from the same net as
# the ungated leaf whose driver is nearest. A port register's leaf that took them would run
# later than the rest of its group, while a new leaf adds only one pin to the
# branch above.
set leaf_count 0
set new_leaves {}
dict for {clock flops} $leaf_flops {
  set free [clock_leaves $clock]
  set loads [lsort -integer [lmap {leaf count} $free {set count}]]
  set limit [lindex $loads [expr {[llength $loads] / 2}]]
  puts "$clock: [expr {[llength $free] / 2}] ungated leaves, median load $limit"
  foreach group [split_groups $flops $limit] {
    set x 0
    set y 0
    foreach flop $group {
      lassign [inst_centre $flop] fx fy
      incr x $fx
      incr y $fy
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set sibling [lindex [lsort -integer -index 0 [lmap {leaf count} $free {
      list [distance_to [driver_inst [[$leaf findITerm A] getNet]] $x $y] $leaf}]] 0 1]
    set name ${::env(ECO_PREFIX)}clock_leaf_$leaf_count
    set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set sibling_net [[$sibling findITerm Y] getNet]
    if {[$sibling_net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$sibling_net getNonDefaultRule]
    }
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach flop $group {
      [$flop findITerm CLK] connect $net
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend new_leaves $buffer
    puts [format "%s: %d flops on %s, beside %s" $name [llength $group] $clock [$sibling getName]]
    incr leaf_count
  }
}

# Legalize the leaf buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_leaves $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every new flop is clocked
foreach {name clock} [dict get $edits clock] {
  if {[[[find_instance $name] findITerm CLK] getNet] eq "NULL"} {
    error "$name has no clock"
  }
}

report_tree "Clock tree with the ECO's flops"
puts "\nNew flops against the mean arrival of their clock"
foreach scene {slow fast} {
  foreach clock {clk_pix clk_cfg} {
    set arrivals [register_arrivals $clock $scene]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set offsets {}
    foreach {name flop_clock} [dict get $edits clock] {
      if {$flop_clock eq $clock} {
        lappend offsets [expr {[dict get $arrivals [get_full_name [get_pins [escape_name $name]/CLK]]] - $mean}]
      }
    }
    puts [format "%s at %s: %d new flops, offsets %+.1f to %+.1f ps" $clock $scene [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    set by_leaf [dict create]
    foreach {name flop_clock} [dict get $edits clock] {
      if {$flop_clock eq $clock} {
        set pin [get_pins [escape_name $name]/CLK]
        dict lappend by_leaf [get_full_name [get_nets -of_objects $pin]] \
          [expr {[dict get $arrivals [get_full_name $pin]] - $mean}]
      }
    }
    dict for {leaf values} $by_leaf {
      puts [format "  %-28s %2d new flops, %+.1f to %+.1f ps" $leaf [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

write_db $::env(ECO_DIR)/5_clock.odb
write_def $::env(ECO_DIR)/5_clock.def
