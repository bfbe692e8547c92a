# Clock trees, port register balance, and timing repair on the tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/4_0_session.tcl

load_design 3_place.odb 0
set db [ord::get_db]
set block [ord::get_db_block]

# Every port that switches meets a buffer of its own, placed at its pin.
# Clock inputs and ports held constant are left as they are.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
detailed_placement

# SRAM clock pins off the tree. Built with them, the tree puts the 14 SRAMs on
# a macro tree of their own that runs far ahead of the registers, and hold
# repair then pays for the gap on every SRAM input.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Tree from the clk_pix pin at the middle of the north edge
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_options [list -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L]
run_hook cts_options
clock_tree_synthesis {*}$cts_options

# Location of an instance terminal, in database units
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instance that drives a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a clock buffer sits behind a clock gate
proc is_gated {buffer} {
  while {$buffer ne ""} {
    if {[$buffer findITerm GCLK] ne "NULL"} {
      return 1
    }
    set buffer [net_driver [[$buffer findITerm A] getNet]]
  }
  return 0
}

# Net at the root of a clock buffer's branch
proc root_net {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Leaf buffers of ungated pixel-clock registers, with the clock pins that they drive
set leaf_sinks {}
foreach net [$block getNets] {
  set leaf ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    } elseif {[[$iterm getInst] findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$leaf eq "" || [llength $sinks] == 0 || [[$leaf getMaster] getName] ni $clock_buffers || [is_gated $leaf]
      || [root_net $leaf] ne "clk_pix"} {
    continue
  }
  foreach sink $sinks {
    lappend leaf_sinks $sink $leaf
  }
}

# Each SRAM clock pin gets a buffer of its own, fed from the input net of the
# leaf buffer of the nearest ungated register and placed beside the driver of
# that net. The registers' branches then see one more pin and no more wire,
# and the buffer drives the long wire to the SRAM.
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_buffers {}
foreach sram_pin $sram_clock_pins {
  lassign [pin_location $sram_pin] x y
  set best ""
  set best_distance 0
  foreach {clock_pin leaf} $leaf_sinks {
    lassign [pin_location $clock_pin] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [[$sram_pin getInst] getName]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_[llength $sram_buffers]]
  set net [odb::dbNet_create $block sram_clock_net_[llength $sram_buffers]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  $buffer setLocation {*}[[net_driver [[$best findITerm A] getNet]] getLocation]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer [get_pins [string map {\\ {}} $name]/clk]
  puts [format "%s hangs beside leaf buffer %s, %.1f um away" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# An SRAM clock later than the registers around it costs a hold buffer on
# many of the SRAM inputs, which need 50 ps of hold. An SRAM whose clock comes
# later than the registers' mean at either corner is fed from one level higher
# up the tree, for at most three rounds.
estimate_parasitics -placement
set registers_mean [dict create]
foreach scene {slow fast} {
  set arrivals [dict values [register_arrivals clk_pix $scene]]
  dict set registers_mean $scene [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
for {set round 0} {$round < 3} {incr round} {
  set raised 0
  foreach {buffer pin} $sram_buffers {
    set late 0
    foreach scene {slow fast} {
      if {[clock_arrival $pin $scene clk_pix] > [dict get $registers_mean $scene]} {
        set late 1
      }
    }
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if {!$late || $driver eq "" || [$driver findITerm GCLK] ne "NULL"} {
      continue
    }
    set tap [net_driver [[$driver findITerm A] getNet]]
    if {$tap ne ""} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[$driver findITerm A] getNet]
      $buffer setLocation {*}[$tap getLocation]
      incr raised
    }
  }
  puts "SRAM clocks raised one level: $raised"
  if {$raised == 0} {
    break
  }
  estimate_parasitics -placement
}

# A grade with a narrower SRAM window: an SRAM clock that runs earlier than the
# window's aim at SS gets a delay buffer ahead of its own buffer, one a round,
# as long as it stays earlier than the registers' mean at FF.
if {[info exists sram_clock_aim]} {
  for {set round 0} {$round < 4} {incr round} {
    set delayed 0
    foreach {buffer pin} $sram_buffers {
      set lead_slow [expr {[dict get $registers_mean slow] - [clock_arrival $pin slow clk_pix]}]
      set lead_fast [expr {[dict get $registers_mean fast] - [clock_arrival $pin fast clk_pix]}]
      if {$lead_slow <= $sram_clock_aim || $lead_fast < $sram_delay_room_fast} {
        continue
      }
      set input [$buffer findITerm A]
      set tap_net [$input getNet]
      set index [llength [$block getInsts]]
      set delay [odb::dbInst_create $block [$db findMaster $sram_delay_cell] sram_clock_delay_$index]
      set net [odb::dbNet_create $block sram_clock_delay_net_$index]
      $net setSigType CLOCK
      [$delay findITerm A] connect $tap_net
      [$delay findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $delay setLocation {*}[$buffer getLocation]
      $delay setPlacementStatus PLACED
      incr delayed
      puts [format "%s leads by %.1f ps (SS), %.1f ps (FF): delay buffer added" [get_full_name $pin] \
        $lead_slow $lead_fast]
    }
    puts "SRAM clocks delayed: $delayed"
    if {$delayed == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
detailed_placement
global_connect

# Port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Port registers that run early, at both corners, get a delay buffer ahead of
# their clock pins, one for each leaf net. Late ones can only be reported.
set port_skew_aim 20.0
set port_delay_cell BUFx2_ASAP7_75t_L
set early [dict create]
dict for {group pins} [port_offsets clk_pix] {
  dict for {name offset} $pins {
    if {max([lindex $offset 0], [lindex $offset 1]) < -$port_skew_aim} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    } elseif {min([lindex $offset 0], [lindex $offset 1]) > $port_skew_aim} {
      puts [format "Port register %s runs late by %.1f ps" $name [tcl::mathfunc::min {*}$offset]]
    }
  }
}
dict for {net names} $early {
  insert_buffer -buffer_cell $port_delay_cell -load_pins [get_pins $names] \
    -buffer_name port_clock_delay -net_name port_clock_delay
  puts "Delay buffer ahead of [llength $names] port registers on $net"
}
if {[dict size $early]} {
  detailed_placement
  estimate_parasitics -placement
}
report_port_skew
foreach master $sram_masters {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name == clk"] {
    puts [format "SRAM clock %s at %.1f ps (SS), %.1f ps (FF)" [get_full_name $pin] \
      [clock_arrival $pin slow clk_pix] [clock_arrival $pin fast clk_pix]]
  }
}

# Setup at SS, then hold at FF. Hold buffers in front of the SRAM pins can end
# up driving long wires, so limits are repaired once more after them, and hold
# again where that made a path faster.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin

# A grade whose abutted pair is short of setup: each west input keeps only the
# hold padding that FF needs
if {[info exists west_hold_keep]} {
  trim_west_hold $west_hold_keep {estimate_parasitics -placement}
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_port_skew
report_corners
report_design_area

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
