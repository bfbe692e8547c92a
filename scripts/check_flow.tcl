# Flow checks for CI on the database of one stage

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DATABASE)
set stage $::env(CHECK_STAGE)

set failed 0
set open_keys {}

# Prints one line for an item, then at most five lines of detail. An item
# whose script stops with an error fails.
proc judge {item script} {
  if {[catch {uplevel #0 $script} result]} {
    set result [list FAIL "could not run: [lindex [split $result \n] 0]"]
  }
  lassign $result status text details
  if {$status eq "FAIL"} {
    incr ::failed
  }
  puts "$status $item: $text"
  foreach line [lrange $details 0 4] {
    puts "  $line"
  }
  if {[llength $details] > 5} {
    puts "  and [expr {[llength $details] - 5}] more"
  }
}

proc output_lines {text} {
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
}

if {$stage ni {place cts grt route}} {
  puts "FAIL stage: '$stage' is none of place, cts, grt and route"
  puts "FLOW CHECK FAIL"
  exit 1
}
set tree_built [expr {$stage ne "place"}]
set routed [expr {$stage eq "route"}]

# Libraries, database and constraints. Before the tree the flow times at SS
# alone, and from the tree on at SS and FF, so the check does the same.
if {[catch {
  if {$tree_built} {
    source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
    define_corners slow fast
    foreach lib $slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
    set_thread_count $thread_count
  } else {
    source [file join [file dirname [info script]] .. flow libraries.tcl]
  }
  if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $database
  } else {
    read_db $database
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
} error]} {
  puts "FAIL load: $database: [lindex [split $error \n] 0]"
  puts "FLOW CHECK FAIL"
  exit 1
}
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]

# Constraints. Every object query that the file makes itself must find
# something, and no name that it gives may go unfound. Queries made inside
# procs, such as those of the mean clock arrival, are not the file's own.
judge sdc {
  set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    get_libs all_inputs all_outputs all_registers}
  set empty_queries {}
  foreach command $query_commands {
    rename ::$command ::sdc_query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::sdc_query_COMMAND {*}$args]]
      if {[llength $found] == 0 && ![dict exists [info frame -1] proc]} {
        lappend ::empty_queries "COMMAND $args"
      }
      return $found
    }]
  }
  set ::clock_tree_built $tree_built
  set sdc_read [catch {tee -quiet -variable sdc_output [list read_sdc $sdc_file]} sdc_error]
  foreach command $query_commands {
    rename ::$command {}
    rename ::sdc_query_$command ::$command
  }
  if {$sdc_read} {
    error $sdc_error
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set warnings [lsearch -all -inline -regexp [output_lines $sdc_output] \
    {(?i)(warning|error).*(not found|no match|nothing|empty)}]
  set empty_queries [lsort -unique $empty_queries]
  set details [concat [lmap query $empty_queries {format "matches nothing: %s" $query}] $warnings]
  list [expr {[llength $details] ? "FAIL" : "PASS"}] \
    "[file tail $sdc_file], [llength $empty_queries] queries match nothing, [llength $warnings] names not found" $details
}
judge constrained {
  tee -quiet -variable setup_output {check_setup -verbose}
  set lines [output_lines $setup_output]
  list [expr {[llength $lines] ? "FAIL" : "PASS"}] \
    "[llength [lsearch -all -regexp $lines {(?i)warning}]] warnings from check_setup" $lines
}

# Cells and macros
judge placement {
  set placement_failed [catch {tee -quiet -variable placement_output {check_placement -verbose}} placement_error]
  set lines [output_lines $placement_output]
  if {$placement_failed} {
    list FAIL "check_placement: [lindex [split $placement_error \n] 0]" $lines
  } else {
    list PASS "check_placement is clean" {}
  }
}

# Macros lie in the core, on the site grid and the manufacturing grid, with
# every signal pin on a track of its layer, and overlap nothing else
judge macros {
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set tracks [dict create]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches out of the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      lappend faults "$name at x [ord::dbu_to_microns [$box xMin]] is off the site grid"
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      if {![dict exists $tracks [$layer getName]]} {
        set track_grid [$block findTrackGrid $layer]
        set lines {}
        if {$track_grid ne "NULL"} {
          set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
        }
        dict set tracks [$layer getName] [dict create {*}[concat {*}[lmap line $lines {list [expr {2 * $line}] 1}]]]
      }
      set pin [$iterm getBBox]
      set centre [expr {[$layer getDirection] eq "HORIZONTAL" ?
        [$pin yMin] + [$pin yMax] : [$pin xMin] + [$pin xMax]}]
      if {![dict exists [dict get $tracks [$layer getName]] $centre]} {
        lappend off_track [$mterm getName]
      }
    }
    if {[llength $off_track]} {
      lappend faults "$name has [llength $off_track] pins off the tracks, such as [lindex $off_track 0]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  list [expr {[llength $macros] && ![llength $faults] ? "PASS" : "FAIL"}] \
    "[llength $macros] macros, [llength $faults] faults" $faults
}

# Supply pins and the grid
set supply_nets {POWER VDD GROUND VSS}
judge supplies {
  set faults {}
  set pin_count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![dict exists $supply_nets $type]} {
        continue
      }
      incr pin_count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $type]"
      }
    }
  }
  list [expr {[llength $faults] ? "FAIL" : "PASS"}] "[llength $faults] of $pin_count supply pins off VDD and VSS" $faults
}

# Rails on M1 and straps on every layer of the grid settings, all joined up
judge grid {
  set layers [concat M1 [lmap name [lsort [info vars ::strap_m*]] {string toupper [string range $name 8 end]}]]
  set faults {}
  set summary {}
  foreach {type name} $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "no net $name"
      continue
    }
    set on_layer [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr on_layer [[$box getTechLayer] getName]
        }
      }
    }
    foreach layer $layers {
      if {![dict exists $on_layer $layer]} {
        lappend faults "$name has no wires on $layer"
      }
    }
    if {[catch {tee -quiet -variable grid_output [list check_power_grid -net $name]} grid_error]} {
      lappend faults "check_power_grid -net $name: [lindex [split $grid_error \n] 0]"
      set faults [concat $faults [output_lines $grid_output]]
    }
    lappend summary "$name [tcl::mathop::+ 0 {*}[dict values $on_layer]] shapes"
  }
  list [expr {[llength $faults] ? "FAIL" : "PASS"}] "[join $summary {, }] on [join $layers {, }]" $faults
}

# Wires and the router's violations
if {$routed} {
  judge routing {
    set unrouted {}
    set signal_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      incr signal_nets
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    list [expr {[llength $unrouted] ? "FAIL" : "PASS"}] \
      "[llength $unrouted] of $signal_nets signal nets with two or more pins have no wires" $unrouted
  }

  # The report lists each violation under a "violation type" line, so a
  # report with text but no such line cannot be read and fails too
  judge drc {
    set drc_report $::env(CHECK_DRC_REPORT)
    set file [open $drc_report]
    set lines [output_lines [read $file]]
    close $file
    set by_rule [dict create]
    set violations 0
    foreach line $lines {
      if {[regexp {^\s*violation type:\s*(.*\S)} $line -> rule]} {
        dict incr by_rule $rule
        incr violations
      }
    }
    if {[llength $lines] && !$violations} {
      list FAIL "[file tail $drc_report] holds no violation list" $lines
    } else {
      list [expr {$violations ? "FAIL" : "PASS"}] "$violations router violations in [file tail $drc_report]" \
        [lmap {rule count} [lsort -stride 2 -index 1 -integer -decreasing $by_rule] {format "%s %d" $rule $count}]
    }
  }
} else {
  puts "N/A routing: not routed at $stage"
  puts "N/A drc: not routed at $stage"
}

# Parasitics: extracted after routing, from the global routes where the
# stage left them, and else from the placement
judge parasitics {
  source $platform_dir/setRC.tcl
  if {$tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  if {$routed && [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    list INFO "read from [file tail $::env(CHECK_SPEF)]"
  } elseif {$routed} {
    set spef [file rootname $database].check.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    list INFO "extracted into [file tail $spef]"
  } elseif {$stage eq "grt" && ![catch {estimate_parasitics -global_routing}]} {
    list INFO "estimated on the global routes"
  } else {
    estimate_parasitics -placement
    list INFO "estimated on the placement"
  }
}

# Negative slack passes only where signoff/pending lists its key, and a key
# listed for slack that is met must go
set pending_file [file join [file dirname [info script]] .. signoff pending]
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
proc judge_slack {key wns tns text} {
  set listed [expr {$key in $::pending}]
  set figures [format "WNS %.1f ps, TNS %.1f ps %s" $wns $tns $text]
  if {$wns < 0 && $listed} {
    lappend ::open_keys $key
    list OPEN "$figures (listed as $key)"
  } elseif {$wns < 0} {
    list FAIL "$figures (not listed in signoff/pending as $key)"
  } elseif {$listed} {
    list FAIL "$figures, met, but signoff/pending still lists $key"
  } else {
    list PASS $figures
  }
}

judge setup {
  if {$tree_built} {
    judge_slack flow_setup_$stage [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
      "at SS, propagated clocks"
  } else {
    judge_slack flow_setup_$stage [worst_slack -max] [total_negative_slack -max] "at SS, ideal clocks"
  }
}
if {$tree_built} {
  judge hold {
    judge_slack flow_hold_$stage [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] \
      "at FF, propagated clocks"
  }
} else {
  puts "N/A hold: no clock tree at $stage"
}

if {$failed} {
  puts "FLOW CHECK FAIL"
  exit 1
}
if {[llength $open_keys]} {
  puts "FLOW CHECK PASS, open in signoff/pending: [join $open_keys {, }]"
} else {
  puts "FLOW CHECK PASS"
}
