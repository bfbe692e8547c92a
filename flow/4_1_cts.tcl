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
if {[info exists sram_clock_gates]} {
  # Where each SRAM has a clock gate of its own, the gate's clock pin comes off
  # the tree instead, and the SRAM stays on the gate's output. The gate's
  # enable register and the inverter or buffers between them are found too.
  set sram_gates {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set sram_pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$sram_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match $sram_clock_gates [$gate getName]] || [$gate findITerm GCLK] eq "NULL"} {
      error "SRAM [$inst getName] is not clocked by a gate named like $sram_clock_gates"
    }
    set enable_cells {}
    set register ""
    set net [[$gate findITerm ENA] getNet]
    while {$register eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [llength $enable_cells] > 3} {
        error "no enable register found behind [$gate getName]"
      }
      if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
      } elseif {[llength [lsearch -all -inline -exact [lmap iterm [$driver getITerms] {$iterm isInputSignal}] 1]] == 1
                && [$driver findITerm A] ne "NULL"} {
        lappend enable_cells $driver
        set net [[$driver findITerm A] getNet]
      } else {
        error "enable of [$gate getName] comes from [$driver getName], neither register nor buffer"
      }
    }
    [$gate findITerm CLK] disconnect
    lappend sram_gates [list $gate $sram_pin $register $enable_cells]
  }
  puts "SRAM clock gates taken off the tree: [llength $sram_gates]"
} else {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
      set iterm [$inst findITerm clk]
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
  puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"
}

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

if {[info exists sram_clock_gates]} {
  # Each SRAM's gate first hangs on the net that release 4.0 taps for the
  # SRAM's own buffer, the input net of the leaf buffer of the nearest ungated
  # register, and stands beside that leaf buffer. The BUFx16f stays between
  # the gate and the SRAM and drives the wire to it, which the gate's ICGx1 is
  # too weak for.
  set sram_clock_buffer BUFx16f_ASAP7_75t_L
  set sram_buffers {}
  foreach entry $sram_gates {
    lassign $entry gate sram_pin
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
    set index [expr {[llength $sram_buffers] / 4}]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    set gate_net [$sram_pin getNet]
    $gate_net setSigType CLOCK
    $sram_pin disconnect
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    $sram_pin connect $net
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    $gate setLocation {*}[$best getLocation]
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $gate $buffer [get_pins [string map {\\ {}} $name]/clk] $sram_pin
  }

  # Lead of an SRAM clock over the registers' mean at SS and FF, in ps. The
  # mean is taken again whenever gates have moved, since their pins load the
  # tree.
  proc update_registers_mean {} {
    set ::registers_mean [dict create]
    foreach scene {slow fast} {
      set arrivals [dict values [register_arrivals clk_pix $scene]]
      dict set ::registers_mean $scene [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  proc sram_leads {pin} {
    set leads {}
    foreach scene {slow fast} {
      lappend leads [expr {[dict get $::registers_mean $scene] - [clock_arrival $pin $scene clk_pix]}]
    }
    return $leads
  }

  # The gate and its buffer put their delay behind the tap, and the buffer's
  # wire to the SRAM adds about half a picosecond a micron. The tap is chosen
  # among every buffer of the ungated register tree below the root: the gate
  # taps the buffer's input net and stands beside it, which adds a pin to that
  # net and no wire. A gate farther than the repeat distance from its SRAM
  # gets a second BUFx16f beside the SRAM pin, since the wire's resistance
  # into the pin's 25 fF would cost as much at FF as at SS. The delay from
  # gate to SRAM measured at the present tap is carried over to the others,
  # with the wire's cost per micron fitted over all SRAMs, the wire counted
  # as no longer than the repeat distance, and a second buffer counted as
  # the first one's delay at the leaf. Of the taps whose SRAM clock is
  # predicted inside the aim at SS and FF the nearest wins; otherwise the one
  # that misses by least, with 5 ps kept from either end of the aim for the
  # prediction's error.

  # Taps: the ungated tree below the root buffer's own net, whose wires reach
  # across the die. A gate's pin at their far end slowed every register of
  # the branch by several picoseconds.
  set tap_buffers {}
  set nets [list [[$block findBTerm clk_pix] getNet]]
  set depth 0
  while {[llength $nets] > 0} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          if {$depth >= 2} {
            lappend tap_buffers $inst
          }
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
    incr depth
  }
  puts "Taps for the SRAM clock gates: [llength $tap_buffers] buffers of the ungated tree"
  proc wire_um {distance} {
    return [expr {min($distance, $::sram_clock_repeat_distance)}]
  }
  set lead_low [expr {$sram_clock_lead_min + 5.0}]
  set lead_high [expr {$sram_clock_aim - 5.0}]
  for {set round 0} {$round < 4} {incr round} {
    # Delay from each gate's clock pin to its SRAM, and the wire's slope
    estimate_parasitics -placement
    update_registers_mean
    set measured [dict create]
    set points {slow {} fast {}}
    foreach {gate buffer pin sram_pin} $sram_buffers {
      lassign [pin_location $sram_pin] x y
      lassign [$gate getLocation] gate_x gate_y
      set distance [ord::dbu_to_microns [expr {abs($gate_x - $x) + abs($gate_y - $y)}]]
      set gate_pin [get_pins [string map {\\ {}} [$gate getName]]/CLK]
      set delays {}
      foreach scene {slow fast} {
        set delay [expr {[clock_arrival $pin $scene clk_pix] - [clock_arrival $gate_pin $scene clk_pix]}]
        lappend delays $delay
        if {$distance <= $sram_clock_repeat_distance} {
          dict lappend points $scene $distance $delay
        }
      }
      dict set measured $gate [list $distance {*}$delays]
    }
    if {$round == 0} {
      set buffer_delays [dict create]
      foreach {gate buffer pin sram_pin} $sram_buffers {
        set buffer_pin [get_pins [string map {\\ {}} [$buffer getName]]/A]
        dict set buffer_delays $gate [list \
          [expr {[clock_arrival $pin slow clk_pix] - [clock_arrival $buffer_pin slow clk_pix]}] \
          [expr {[clock_arrival $pin fast clk_pix] - [clock_arrival $buffer_pin fast clk_pix]}]]
      }
      set slope [dict create]
      foreach scene {slow fast} {
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        set sum_xx 0.0
        set sum_xy 0.0
        foreach {distance delay} [dict get $points $scene] {
          incr count
          set sum_x [expr {$sum_x + $distance}]
          set sum_y [expr {$sum_y + $delay}]
          set sum_xx [expr {$sum_xx + $distance * $distance}]
          set sum_xy [expr {$sum_xy + $distance * $delay}]
        }
        set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
        dict set slope $scene [expr {$spread > 0 ? max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread) : 0.0}]
      }
      puts [format "SRAM gate and buffer: wire cost %.2f ps/um (SS), %.2f ps/um (FF)" \
        [dict get $slope slow] [dict get $slope fast]]
    }
    set arrivals [dict create]
    foreach tap $tap_buffers {
      set tap_pin [get_pins [string map {\\ {}} [$tap getName]]/A]
      dict set arrivals $tap [list [clock_arrival $tap_pin slow clk_pix] [clock_arrival $tap_pin fast clk_pix]]
    }

    set moved 0
    foreach {gate buffer pin sram_pin} $sram_buffers {
      lassign [sram_leads $pin] lead_slow lead_fast
      if {$round > 0 && min($lead_slow, $lead_fast) >= $sram_clock_lead_min
          && ($lead_slow <= $sram_clock_aim || $lead_fast >= $sram_delay_room_fast)} {
        continue
      }
      lassign [dict get $measured $gate] distance_now delay_slow delay_fast
      lassign [dict get $buffer_delays $gate] buffer_slow buffer_fast
      lassign [pin_location $sram_pin] x y
      set best ""
      set best_score 0
      foreach tap $tap_buffers {
        lassign [$tap getLocation] tap_x tap_y
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        set wire [expr {[wire_um $distance] - [wire_um $distance_now]}]
        set repeats [expr {($distance > $sram_clock_repeat_distance) - ($distance_now > $sram_clock_repeat_distance)}]
        lassign [dict get $arrivals $tap] arrival_slow arrival_fast
        set predicted_slow [expr {[dict get $registers_mean slow] - $arrival_slow - $delay_slow
          - [dict get $slope slow] * $wire - $repeats * $buffer_slow}]
        set predicted_fast [expr {[dict get $registers_mean fast] - $arrival_fast - $delay_fast
          - [dict get $slope fast] * $wire - $repeats * $buffer_fast}]
        # A lead short of the minimum weighs double, since no delay buffer can mend it
        set miss [expr {2.0 * max(0.0, $lead_low - min($predicted_slow, $predicted_fast))
          + max(0.0, max($predicted_slow, $predicted_fast) - $lead_high)}]
        set score [expr {$miss > 0 ? 1000.0 + $miss : $distance}]
        if {$best eq "" || $score < $best_score} {
          set best $tap
          set best_score $score
          set best_figures [list $distance $predicted_slow $predicted_fast]
        }
      }
      set tap_net [[$best findITerm A] getNet]
      if {[[$gate findITerm CLK] getNet] eq $tap_net} {
        continue
      }
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $tap_net
      $gate setLocation {*}[$best getLocation]
      $buffer setLocation {*}[$best getLocation]

      # Repeater beside the SRAM pin where the wire is long, none where it is short
      set sram_net [$sram_pin getNet]
      set repeater [net_driver $sram_net]
      set distance [lindex $best_figures 0]
      if {$repeater eq $buffer && $distance > $sram_clock_repeat_distance} {
        set repeater [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] [$buffer getName]_repeat]
        set net [odb::dbNet_create $block [$sram_net getName]_repeat]
        $net setSigType CLOCK
        $sram_pin disconnect
        [$repeater findITerm A] connect $sram_net
        [$repeater findITerm Y] connect $net
        $sram_pin connect $net
        $repeater setLocation {*}[pin_location $sram_pin]
        $repeater setPlacementStatus PLACED
      } elseif {$repeater ne $buffer && $distance <= $sram_clock_repeat_distance} {
        set net [[$repeater findITerm A] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $sram_net
        $sram_pin connect $net
      }
      incr moved
      puts [format "%s led by %.1f ps (SS), %.1f ps (FF): gate taps the input of %s, %.1f um away, predicted %.1f ps (SS), %.1f ps (FF)" \
        [get_full_name $pin] $lead_slow $lead_fast [$best getName] {*}$best_figures]
    }
    puts "SRAM clock gates moved to a new tap: $moved"
    if {$moved == 0} {
      break
    }
  }

  # An SRAM clock that leads by more than the aim at SS gets a delay buffer
  # between its gate and its buffer, one a round, while FF keeps room for it
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    update_registers_mean
    set delayed 0
    foreach {gate buffer pin sram_pin} $sram_buffers {
      lassign [sram_leads $pin] lead_slow lead_fast
      if {$lead_slow <= $sram_clock_aim || $lead_fast < $sram_delay_room_fast} {
        continue
      }
      set input [$buffer findITerm A]
      set gate_net [$input getNet]
      set index [llength [$block getInsts]]
      set delay [odb::dbInst_create $block [$db findMaster $sram_delay_cell] sram_clock_delay_$index]
      set net [odb::dbNet_create $block sram_clock_delay_net_$index]
      $net setSigType CLOCK
      [$delay findITerm A] connect $gate_net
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
  }

  # Each enable register, with the inverter behind it, moves beside its gate
  # and onto the leaf buffer nearest to it, so that its path to the gate stays
  # short while the gate's clock leads the registers' edge
  set leaves [lsort -unique [dict values $leaf_sinks]]
  foreach entry $sram_gates {
    lassign $entry gate sram_pin register enable_cells
    lassign [$gate getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign [$register getLocation] old_x old_y
    set clock_pin [$register findITerm CLK]
    set leaf_net [[$best findITerm Y] getNet]
    if {[$clock_pin getNet] ne $leaf_net} {
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    foreach cell [list $register {*}$enable_cells] {
      $cell setLocation $x $y
    }
    puts [format "%s moved %.1f um to its gate, clocked from leaf buffer %s %.1f um away" [$register getName] \
      [ord::dbu_to_microns [expr {abs($old_x - $x) + abs($old_y - $y)}]] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  }
} else {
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
}
detailed_placement
global_connect

# Port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
update_port_reference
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
if {[info exists sram_clock_gates]} {
  report_sram_gates $sram_clock_gates
}

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
