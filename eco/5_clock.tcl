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
set arrivals_before [dict create]
foreach clock {clk_pix clk_cfg} {
  foreach scene {slow fast} {
    dict set arrivals_before $clock $scene [register_arrivals $clock $scene]
  }
}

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

# The new holding bits load on the same edge as the other 144, so they hang
# on the holding register's own branch: a new leaf fed from the same net as
# the nearest of its leaves. Spread over its leaves instead, three bits to a
# leaf, they ran up to 23 ps late and took the leaves' other flops with them.
set holding_pattern {u_cfg_cdc.s_hold*}
set holding_leaves {}
foreach inst [$block getInsts] {
  if {[string match $holding_pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"
      && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend holding_leaves [driver_inst [[$inst findITerm CLK] getNet]]
  }
}
set holding_leaves [lsort -unique $holding_leaves]
set leaf_flops [dict create]
set holding_flops {}
foreach {name clock} [dict get $edits clock] {
  if {[string match $holding_pattern $name]} {
    lappend holding_flops [find_instance $name]
  } else {
    dict lappend leaf_flops $clock [find_instance $name]
  }
}
puts "New holding bits: [llength $holding_flops], on a branch of the holding register's [llength $holding_leaves] leaves"

# New leaf buffer for a group of flops, a copy of a sibling leaf fed from the
# sibling's branch and placed beside it, so that the branch's own wire barely
# grows and only the new leaf drives the way to its flops
proc add_leaf {group sibling} {
  global leaf_count new_leaves
  set name ${::env(ECO_PREFIX)}clock_leaf_$leaf_count
  set master [$sibling getMaster]
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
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
  $buffer setLocation {*}[$sibling getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_leaves $buffer
  incr leaf_count
  return $buffer
}

# The other new flops get leaf buffers of their own, fed from the same net as
# the ungated leaf whose driver is nearest, one new leaf to a branch where the
# tree has branches enough. A port register's leaf that took them would run
# later than the rest of its group, while a new leaf adds only one pin to the
# branch above.
set leaf_count 0
set new_leaves {}
set used_parents [dict create]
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
    set sibling ""
    foreach pair [lsort -integer -index 0 [lmap {leaf count} $free {
      list [distance_to [driver_inst [[$leaf findITerm A] getNet]] $x $y] $leaf}]] {
      if {![dict exists $used_parents [[[lindex $pair 1] findITerm A] getNet]]} {
        set sibling [lindex $pair 1]
        break
      }
    }
    if {$sibling eq ""} {
      set sibling [lindex [lsort -integer -index 0 [lmap {leaf count} $free {
        list [distance_to [driver_inst [[$leaf findITerm A] getNet]] $x $y] $leaf}]] 0 1]
    }
    dict set used_parents [[$sibling findITerm A] getNet] 1
    set buffer [add_leaf $group $sibling]
    puts [format "%s: %d flops on %s, beside %s" [$buffer getName] [llength $group] $clock [$sibling getName]]
  }
}

set loads [lsort -integer [lmap {leaf count} [clock_leaves clk_pix] {set count}]]
set holding_limit [lindex $loads [expr {[llength $loads] / 2}]]
set fixed_leaves {}
foreach group [split_groups $holding_flops $holding_limit] {
  set x 0
  set y 0
  foreach flop $group {
    lassign [inst_centre $flop] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set sibling [lindex [lsort -integer -index 0 [lmap leaf $holding_leaves {list [distance_to $leaf $x $y] $leaf}]] 0 1]
  set buffer [add_leaf $group $sibling]
  lappend fixed_leaves $buffer
  puts [format "%s: %d holding bits, beside %s" [$buffer getName] [llength $group] [$sibling getName]]
}

# Largest move of a release 1.0 register's clock, at SS or FF
proc old_shift {clock} {
  set shift 0.0
  foreach scene {slow fast} {
    set arrivals [register_arrivals $clock $scene]
    dict for {pin arrival} [dict get $::arrivals_before $clock $scene] {
      set shift [expr {max($shift, abs([dict get $arrivals $pin] - $arrival))}]
    }
  }
  return $shift
}

# Mean offset of a leaf's flops from the clock's mean arrival, at SS and FF
proc leaf_offset {leaf clock} {
  set offsets {}
  foreach scene {slow fast} {
    set arrivals [register_arrivals $clock $scene]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_full_name [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK]]
        lappend offsets [expr {[dict get $arrivals $pin] - $mean}]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}
# Each new leaf is tried on the branches of the two nearest leaves and one
# level above each, beside the branch's nearest sink and at its flops' centre,
# and stays where neither its own flops nor any release 1.0 register ends up
# far from where the tree had it, at SS or FF. The holding register's leaves
# keep their branch and only try the two places.
set leaf_clock [dict create]
dict for {clock flops} $leaf_flops {
  foreach flop $flops {
    dict set leaf_clock [driver_inst [[$flop findITerm CLK] getNet]] $clock
  }
}
# A branch that clocks registers itself (a leaf, or the net behind a port
# register's delay buffer) is no candidate, and a branch takes one new leaf
proc drives_buffers_only {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A"} {
      return 0
    }
  }
  return 1
}
set used_branches [dict create]

# Place of the branch's sink nearest to a point, other than the leaf itself
proc nearest_sink_location {branch leaf x y} {
  set best ""
  foreach iterm [$branch getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $leaf} {
      set d [distance_to $inst $x $y]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d [$inst getLocation]]
      }
    }
  }
  return [lindex $best 1]
}
# Clock slew at a leaf's flops, the largest of the corners loaded (SS)
proc leaf_slew {leaf} {
  set slew 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

# Sign-off holds clock slew to 60 ps at TT, which is about 78 ps at SS here,
# so a place where the leaf's flops see more than 70 ps at SS is refused. The
# sibling's buffer and two larger ones are tried at every place.
set leaf_slew_limit 70.0
set leaf_masters {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach leaf $new_leaves {
  set clock clk_pix
  if {[dict exists $leaf_clock $leaf]} {
    set clock [dict get $leaf_clock $leaf]
  }
  set x 0
  set y 0
  set sinks [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  foreach flop $sinks {
    lassign [inst_centre $flop] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set candidates {}
  if {[lsearch -exact $fixed_leaves $leaf] >= 0} {
    set candidates [list [[$leaf findITerm A] getNet]]
  } else {
    foreach pair [lsort -integer -index 0 [lmap {other count} [clock_leaves $clock] {
      list [distance_to [driver_inst [[$other findITerm A] getNet]] $x $y] $other}]] {
      set branch [[[lindex $pair 1] findITerm A] getNet]
      set parent [driver_inst $branch]
      foreach net [list $branch [expr {$parent ne "" && [$parent findITerm A] ne "NULL" ?
          [[$parent findITerm A] getNet] : "NULL"}]] {
        if {$net ne "NULL" && [lsearch -exact $candidates $net] < 0 && [drives_buffers_only $net]} {
          lappend candidates $net
        }
      }
      if {[llength $candidates] >= 4} {
        break
      }
    }
    set free_candidates [lmap net $candidates {expr {[dict exists $used_branches $net] ? [continue] : $net}}]
    if {[llength $free_candidates]} {
      set candidates $free_candidates
    }
  }
  set input [$leaf findITerm A]
  set best ""
  foreach master_name [concat [[$leaf getMaster] getName] $leaf_masters] {
    set master [[ord::get_db] findMaster $master_name]
    $leaf swapMaster $master
    set centre [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
    foreach branch [lsort -unique $candidates] {
      foreach location [list [nearest_sink_location $branch $leaf $x $y] $centre] {
        $input disconnect
        $input connect $branch
        $leaf setLocation {*}$location
        estimate_parasitics -placement
        if {[leaf_slew $leaf] > $leaf_slew_limit} {
          continue
        }
        set offset [leaf_offset $leaf $clock]
        set cost [expr {max(abs($offset), [old_shift $clock])}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $branch $offset $location $master]
        }
      }
    }
  }
  if {$best eq ""} {
    error "[$leaf getName]: every place gives its flops more than $leaf_slew_limit ps of clock slew"
  }
  $leaf swapMaster [lindex $best 4]
  $input disconnect
  $input connect [lindex $best 1]
  $leaf setLocation {*}[lindex $best 3]
  dict set used_branches [lindex $best 1] 1
  estimate_parasitics -placement
  puts [format "%s (%s) on %s: %+.1f ps from the mean, slew %.1f ps, release 1.0 registers moved %.1f ps at most" \
    [$leaf getName] [[lindex $best 4] getName] [[lindex $best 1] getName] [lindex $best 2] [leaf_slew $leaf] \
    [old_shift $clock]]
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
foreach scene {slow fast} {
  set arrivals [register_arrivals clk_pix $scene]
  set shifts {}
  dict for {pin arrival} [dict get $arrivals_before clk_pix $scene] {
    lappend shifts [list [expr {[dict get $arrivals $pin] - $arrival}] $pin]
  }
  set shifts [lsort -real -index 0 $shifts]
  puts [format "clk_pix registers of release 1.0 at %s moved %+.1f ps (%s) to %+.1f ps (%s)" $scene \
    {*}[lindex $shifts 0] {*}[lindex $shifts end]]
}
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
