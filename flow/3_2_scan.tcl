# Scan chains stitched by clock branch and location, and the scan enable tree

source [file dirname [info script]]/settings.tcl

read_db $build_dir/3_1_global.odb
source [file dirname [info script]]/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_size [expr {max([$die dx], [$die dy])}]

# Position of a point along a Hilbert curve over the die, so that cells close
# on the curve are close on the die
proc hilbert_index {x y} {
  set order 16
  set side [expr {1 << $order}]
  set x [expr {int(double($x) / $::die_size * ($side - 1))}]
  set y [expr {int(double($y) / $::die_size * ($side - 1))}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Instances in the order of the curve
proc curve_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [hilbert_index $x $y] $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Clock gate that drives a flop's clock pin, through buffers and inverters,
# or "" for a flop on the ungated clock
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm GCLK] ne "NULL"} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops grouped by clock gate, the groups in the curve's order of their
# centres and each group along the curve. A scan path between two branches of
# the tree sees their whole difference in insertion delay and derate, which
# cost about 1,550 hold buffers when the chains followed the curve alone.
proc branch_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate $flop] $flop
  }
  set keyed {}
  dict for {gate members} $groups {
    set x_sum 0
    set y_sum 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $members]
    lappend keyed [list [hilbert_index [expr {$x_sum / $count}] [expr {$y_sum / $count}]] $members]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[curve_order [lindex $pair 1]]
  }
  puts "[dict size $groups] clock branches in [llength $flops] flops"
  return $ordered
}

# Clock port that drives a net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops that feed the D input of a flop within a few logic levels
proc source_flops {flop} {
  set sources {}
  set seen {}
  set frontier [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[$driver findITerm SI] ne "NULL"} {
          lappend sources $driver
          continue
        }
        if {[[$driver getMaster] isBlock]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $sources
}

# Scan flops by clock
set flops_by_clock [dict create $scan_config_clock {} $scan_pixel_clock {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_by_clock $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock'"
  }
  dict lappend flops_by_clock $clock $inst
}

# One chain for the configuration clock, the others share the pixel clock
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set chains [list [branch_order [dict get $flops_by_clock $scan_config_clock]]]
set chain_clocks [list $scan_config_clock]
set pixel_flops [branch_order [dict get $flops_by_clock $scan_pixel_clock]]
set pixel_chains [expr {$chain_count - 1}]
set start 0
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set end [expr {([llength $pixel_flops] * ($chain + 1)) / $pixel_chains}]
  lappend chains [lrange $pixel_flops $start [expr {$end - 1}]]
  lappend chain_clocks $scan_pixel_clock
  set start $end
}

# A chain must not end on the first stage of a synchronizer (or any flop that
# samples the other clock), because its output then reaches a port as well.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [lindex $chain_clocks $chain]
  if {[llength $flops] > $scan_chain_max_length} {
    error "chain $chain has [llength $flops] flops, over $scan_chain_max_length"
  }
  set position [expr {[llength $flops] - 1}]
  while {$position >= 0} {
    set crossing 0
    foreach source [source_flops [lindex $flops $position]] {
      if {[clock_port [[$source findITerm CLK] getNet]] ne $clock} {
        set crossing 1
      }
    }
    if {!$crossing} {
      break
    }
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain has no flop that can end it"
  }
  set last [lindex $flops $position]
  set flops [concat [lreplace $flops $position $position] [list $last]]
  lset chains $chain $flops
}

# Output net of a flop, made where the flop drives nothing
proc output_net {flop} {
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
  }
  return [$output getNet]
}

# Drivers left without loads, such as the ties of scan_out, go away
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitch
set output_master [$db findMaster $scan_output_buffer]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, from scan_in\[CHAIN\] to scan_out\[CHAIN\]."
puts $chain_file "# Each SDFH flop inverts, because its only output is QN."
puts $chain_file "# chain CHAIN CLOCK LENGTH, then one flop a line, named as in the netlist"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # The RTL ties scan_out low: the tie gives way to a buffer from the chain end
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $chain [lindex $chain_clocks $chain] [llength $flops]"
  foreach flop $flops {
    puts $chain_file [string map {\\ {}} [$flop getName]]
  }
  puts [format "Chain %2d: %4d flops on %s" $chain [llength $flops] [lindex $chain_clocks $chain]]
}
close $chain_file

# Scan enable tree: loads grouped along the curve, a buffer at the middle of
# each group, level by level until the port drives a single buffer. Its nets
# are kept from rebuffering, which would string the buffers into long chains
# where the enable has no timing, so the tree has to meet the slew limit as
# built. Above the two lower levels a group spans a quarter of the die or
# more, so those buffers are stronger and drive fewer loads.
set enable_levels [list \
  [list $scan_enable_buffer $scan_enable_fanout] \
  [list $scan_enable_buffer $scan_enable_fanout] \
  [list BUFx12f_ASAP7_75t_R 6]]
set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads $iterm
}
set tree_nets [list $scan_enable]
set level 0
while {[llength $loads] > 1} {
  lassign [lindex $enable_levels [expr {min($level, [llength $enable_levels] - 1)}]] master_name fanout
  set enable_master [$db findMaster $master_name]
  incr level
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list [hilbert_index $x $y] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {([llength $keyed] + $fanout - 1) / $fanout}]
  set drivers {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {([llength $keyed] * $group) / $groups}]
    set last [expr {([llength $keyed] * ($group + 1)) / $groups - 1}]
    set name scan_en_${level}_$group
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $enable_master ${name}_buffer]
    set x_sum 0
    set y_sum 0
    foreach pair [lrange $keyed $first $last] {
      set iterm [lindex $pair 1]
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    set count [expr {$last - $first + 1}]
    lappend tree_nets $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  puts "Scan enable level $level: $groups buffers of $master_name"
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

write_db $build_dir/3_2_scan.odb
write_def $build_dir/3_2_scan.def
