# Settings and procedures of the stages from the clock tree on, timed at SS and FF

set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
# The SRAMs have a typical view only, which serves both corners
lappend fast_libs \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x128.lib

# Cells that repairs may add or size to. The platform bars the smallest drive
# strengths against congestion, but the HB delay cells under that pattern are
# what hold repair needs most.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Fillers for the rows after routing, in each flavour, since the filler of a
# gap takes the implant of its neighbours
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Clock wires are estimated on M5, where they are routed. The platform's
# figure for them is nearly three times M5's resistance.
set clock_wire_layer M5

# Margins of the repairs after the tree, in ps. Hold is padded to its full
# margin once, on the tree. Later stages only mend what their better wire
# estimates show, so that the thousands of scan and SRAM inputs padded to just
# the margin don't take another buffer at every stage.
set setup_margin 10
set hold_margin 10
set hold_margin_routed 3

# Reads a stage's database with both corners. After the tree, port budgets
# count from the mean clock arrival, which the constraints look up.
proc load_design {database {tree_built 1}} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  set_thread_count $::thread_count

  read_db $::build_dir/$database
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer

  set_dont_use $::barred_cells
  unset_dont_use $::hold_cells
}

# Sign-off times each corner in a session of its own, where the port budgets' reference register is
# the one nearest that corner's mean arrival. It counts an output's budget from that register's late
# arrival for setup and its early arrival for hold. With both corners loaded, the constraints pick one
# register for both corners, and the layout tool counts an output's setup budget from its early
# arrival, which on release 5.0 put the RGB outputs 29 ps below sign-off's slack. Where
# port_reference_per_corner is set, this reads the constraints again. Each output delay is given
# against the clock edge with sign-off's reference arrival added: the late arrival at SS of the
# register nearest the mean there for -max, the early arrival at FF of the one nearest the mean there
# for -min, the corners where setup and hold bind. Each input delay keeps a reference register, which
# the layout tool times at every corner as sign-off does: the one nearest the mean at SS for -max and
# at FF for -min. A fixed input arrival from FF would make every input's hold at SS look 150 ps
# harder than it is. The arrivals are those of the current parasitics, so a stage calls this once
# its wires are estimated or extracted.
proc update_port_reference {} {
  if {![info exists ::port_reference_per_corner] || !$::clock_tree_built} {
    return
  }
  set ::port_references [dict create]
  set ::port_reference_pins [dict create]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach {scene side} {slow late fast early} {
      set arrivals [register_arrivals $clock $scene]
      if {![dict size $arrivals]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
      set best ""
      foreach name [lsort [dict keys $arrivals]] {
        set offset [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$best eq "" || $offset < $best_offset} {
          set best $name
          set best_offset $offset
        }
      }
      lassign [clock_arrival_range [get_pins $best] $scene $clock] early late
      dict set ::port_references $clock $scene [set $side]
      dict set ::port_reference_pins $clock $scene $best
      puts [format "Port reference of %s at %s: %s, %.1f ps from the mean of %d registers, %s arrival %.1f ps" \
        $clock $scene $best $best_offset [dict size $arrivals] $side [set $side]]
    }
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_reference_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set flags {}
      set positional {}
      set clock ""
      set referenced 0
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
          -clock { set clock [get_name [get_clocks [lindex $args [incr i]]]] }
          -reference_pin { incr i; set referenced 1 }
          default {
            if {[string match -* $word] && ![string is double -strict $word]} {
              lappend flags $word
            } else {
              lappend positional $word
            }
          }
        }
      }
      if {!$referenced} {
        return [::port_reference_COMMAND {*}$args]
      }
      lassign $positional delay objects
      set roles {}
      set others {}
      foreach flag $flags {
        if {$flag in {-max -min}} {
          lappend roles $flag
        } else {
          lappend others $flag
        }
      }
      if {![llength $roles]} {
        set roles {-max -min}
      }
      foreach role $roles {
        set scene [expr {$role eq "-max" ? "slow" : "fast"}]
        if {"COMMAND" eq "set_input_delay"} {
          ::port_reference_COMMAND -clock $clock -reference_pin [get_pins [dict get $::port_reference_pins $clock $scene]] \
            $role {*}$others $delay $objects
        } else {
          ::port_reference_COMMAND -clock $clock $role {*}$others [expr {$delay - [dict get $::port_references $clock $scene]}] $objects
        }
      }
    }]
  }
  set status [catch {read_sdc $::sdc_file} message]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::port_reference_$command ::$command
  }
  if {$status} {
    error $message
  }
}

# Steps that only the layout tool's own commands can take stand in its hooks,
# which a stage runs where they exist
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    return
  }
  set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "Hook $hook"
    uplevel #0 [list source $hook]
  }
}

# Setup at SS and hold at FF, with the worst path of each
proc report_corners {} {
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Clock arrival at a register clock pin, midway between early and late
proc clock_arrival {pin scene clock} {
  sta::with_output_to_variable report {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Early and late clock arrival at a register clock pin
proc clock_arrival_range {pin scene clock} {
  sta::with_output_to_variable report {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    return [list $early $late]
  }
  error "no arrival of $clock at [get_full_name $pin] at $scene"
}

# Registers of the pixel clock on port paths, by interface. Sign-off holds
# each within 30 ps of the mean arrival of all the clock's registers.
proc port_registers {} {
  set groups [dict create]
  foreach {group ports direction} {
    west sbi_* input
    east sbo_* output
    south rgb_* output
    scan scan_in* input
    scan scan_out* output
    reset rst_pix_n input
  } {
    set port_pins [get_ports -filter "direction == $direction" $ports]
    if {$direction eq "input"} {
      set cells [get_fanout -from $port_pins -endpoints_only -flat -only_cells]
    } else {
      set cells [get_fanin -to $port_pins -startpoints_only -flat -only_cells]
    }
    foreach cell $cells {
      set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      if {[llength $pin]} {
        dict lappend groups $group $pin
      }
    }
  }
  return $groups
}

# Clock arrival at each register of a clock, by pin name
proc register_arrivals {clock scene} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "name == CLK"] {
    set arrival [clock_arrival $pin $scene $clock]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

# Offset of each port register from the mean arrival of all the clock's
# registers, as {group {pin {slow fast}}} in ps
proc port_offsets {clock} {
  set offsets [dict create]
  set groups [port_registers]
  foreach scene {slow fast} {
    set arrivals [register_arrivals $clock $scene]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "Clock %s at %s: mean arrival %.1f ps, skew %.1f ps over %d registers" $clock $scene \
      $mean [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
    dict for {group pins} $groups {
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $arrivals $name]} {
          dict lappend offsets $group $name [expr {[dict get $arrivals $name] - $mean}]
        }
      }
    }
  }
  dict for {group values} $offsets {
    set merged [dict create]
    foreach {name offset} $values {
      dict lappend merged $name $offset
    }
    dict set offsets $group $merged
  }
  return $offsets
}

# Range of offsets of each port register group; returns the largest in ps
proc report_port_skew {{clock clk_pix}} {
  set worst 0.0
  dict for {group pins} [port_offsets $clock] {
    set slow {}
    set fast {}
    dict for {name offset} $pins {
      lappend slow [lindex $offset 0]
      lappend fast [lindex $offset 1]
    }
    foreach values [list $slow $fast] {
      set worst [expr {max($worst, abs([tcl::mathfunc::min {*}$values]), abs([tcl::mathfunc::max {*}$values]))}]
    }
    puts [format "Port registers %-6s %4d, offsets %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
      $group [dict size $pins] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }
  puts [format "Largest port register offset of %s: %.1f ps" $clock $worst]
  return $worst
}

# Hold cells on the west inputs' paths are taken a size down, last first, while
# the port register keeps the given hold slack. update is the command that
# times the changed cell's wires again.
proc trim_west_hold {keep update} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set trimmed 0
  foreach bterm [$block getBTerms] {
    if {![string match sbi_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }

    # The single fan-out chain from the pin to the port register
    set chain {}
    set net [$bterm getNet]
    set register ""
    while {$register eq ""} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1} {
        break
      }
      set inst [[lindex $sinks 0] getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        set register $inst
      } else {
        if {[string match HB* [[$inst getMaster] getName]]} {
          lappend chain $inst
        }
        set net [[$inst findITerm Y] getNet]
      }
    }
    if {$register eq "" || [llength $chain] == 0} {
      continue
    }

    set data_pin [get_pins [string map {\\ {}} [$register getName]]/D]
    foreach cell [lreverse $chain] {
      set master [$cell getMaster]
      regexp {^(HB\dxp67)(_ASAP7_75t_\w+)$} [$master getName] -> size suffix
      foreach smaller [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
        set candidate [$db findMaster $smaller$suffix]
        $cell swapMaster $candidate
        eval $update
        if {[get_property $data_pin slack_min] < $keep} {
          $cell swapMaster $master
          eval $update
          break
        }
        set master $candidate
        incr trimmed
      }
    }
  }
  puts "West input hold cells taken a size down: $trimmed"
}

# SRAM clock gates: for each SRAM, its clock's lead over the registers' mean at
# SS and FF, the setup slack of its gate's enable, the worst hold of its inputs
# and the largest slew from the gate to its clock pin, with the distances
# from the gate to its enable register and to the SRAM
proc report_sram_gates {pattern} {
  set block [ord::get_db_block]
  set means {}
  foreach scene {slow fast} {
    set arrivals [dict values [register_arrivals clk_pix $scene]]
    lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set worst_enable 1e9
  set worst_hold 1e9
  set worst_slew 0.0
  set leads {slow {} fast {}}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr count
    set gate [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] gate_x gate_y

    # Buffers from the gate to the SRAM
    set slew [get_property [get_pins $gate/GCLK] slew_max]
    set buffers 0
    set net [[$inst findITerm GCLK] getNet]
    set sram ""
    while {$sram eq ""} {
      set sink ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set sink [$iterm getInst]
        }
      }
      if {$sink eq "" || [incr buffers] > 8} {
        error "no SRAM behind $gate"
      }
      if {[[$sink getMaster] isBlock] || [string match fakeram* [[$sink getMaster] getName]]} {
        set sram $sink
        incr buffers -1
      } else {
        set slew [expr {max($slew, [get_property [get_pins [string map {\\ {}} [$sink getName]]/Y] slew_max])}]
        set net [[$sink findITerm Y] getNet]
      }
    }
    set name [string map {\\ {}} [$sram getName]]
    set clock_pin [get_pins $name/clk]
    set slew [expr {max($slew, [get_property $clock_pin slew_max])}]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y

    # Enable register, behind inverters or buffers
    set register ""
    set net [[$inst findITerm ENA] getNet]
    while {$register eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" && [$driver findITerm CLK] eq "NULL"} {
        error "no enable register found behind $gate"
      }
      if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    lassign [$register getLocation] register_x register_y

    set lead {}
    foreach scene {slow fast} mean $means {
      set value [expr {$mean - [clock_arrival $clock_pin $scene clk_pix]}]
      lappend lead $value
      dict lappend leads $scene $value
    }
    set enable [get_property [get_pins $gate/ENA] slack_max]
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {[get_property $pin is_clock] == 0 && [string is double -strict $slack]} {
        set hold [expr {min($hold, $slack)}]
      }
    }
    set worst_enable [expr {min($worst_enable, $enable)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts [format "SRAM %s: leads by %.1f ps (SS), %.1f ps (FF), enable setup %.1f ps, input hold %.1f ps, clock slew %.1f ps, %d buffers, gate %.1f um from its enable register and %.1f um from the SRAM pin" \
      $name {*}$lead $enable $hold $slew $buffers \
      [ord::dbu_to_microns [expr {abs($register_x - $gate_x) + abs($register_y - $gate_y)}]] \
      [ord::dbu_to_microns [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]]]
  }
  if {$count == 0} {
    error "no SRAM clock gate named like $pattern"
  }
  puts [format "SRAM clock gates: %d, leads %.1f to %.1f ps (SS) and %.1f to %.1f ps (FF), worst enable setup %.1f ps, worst SRAM input hold %.1f ps, largest clock slew %.1f ps" \
    $count [tcl::mathfunc::min {*}[dict get $leads slow]] [tcl::mathfunc::max {*}[dict get $leads slow]] \
    [tcl::mathfunc::min {*}[dict get $leads fast]] [tcl::mathfunc::max {*}[dict get $leads fast]] \
    $worst_enable $worst_hold $worst_slew]
}
