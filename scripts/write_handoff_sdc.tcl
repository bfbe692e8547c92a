# Hand-off SDC of one mode at one corner, with the port budgets as plain numbers

source [file join [file dirname [info script]] open_layout.tcl]

set mode $::env(VIEW_MODE)
set output $::env(VIEW_SDC)
set run $::env(VIEW_RUN)

# Clock arrival at each reference pin
# The constraints count port budgets from the clock's arrival at one register,
# the one nearest the mean. An input delay starts from its late arrival for
# setup and its early one for hold, and an output delay from the other one.
set references [dict create]
proc reference {clock} {
  if {![dict exists $::references $clock]} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "the constraints give $clock no reference pin: is the clock tree built in $::database?"
    }
    set pin [lindex $words $index+1]
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set ::references $clock [dict create pin [get_full_name $pin] early $early late $late]
  }
  return [dict get $::references $clock]
}

# A port budget as a plain number from the clock edge at the clock port. The
# block's own timing removes clock reconvergence pessimism between the
# reference pin and the register of each port path, so the number takes the
# credit of the port's worst path as well.
proc port_delay {direction min_max clock delay port} {
  set arrival [reference $clock]
  if {$direction eq "input"} {
    set clock_arrival [dict get $arrival [expr {$min_max eq "max" ? "late" : "early"}]]
    set paths [find_timing_paths -from [get_ports $port] -path_delay $min_max]
    set sign 1
  } else {
    set clock_arrival [dict get $arrival [expr {$min_max eq "max" ? "early" : "late"}]]
    set paths [find_timing_paths -to [get_ports $port] -path_delay $min_max]
    set sign -1
  }
  set credit 0.0
  if {[llength $paths]} {
    set credit [sta::time_sta_ui [[lindex $paths 0] check_crpr]]
  }
  return [format %.3f [expr {$delay + $sign * $clock_arrival - $credit}]]
}

# Recording of the constraints
# The constraints run once more in an interpreter of their own, in which object
# queries return tagged names and every other command is recorded, not applied.
set queries {}
set records {}
proc query {command args} {
  set words [lmap word $args {untag $word}]
  set objects [$command {*}$words]
  if {![llength $objects]} {
    error "[list $command {*}$words] matches nothing"
  }
  set id [llength $::queries]
  lappend ::queries [list [join [linsert [lmap word $words {name_list $word}] 0 $command]] [llength $objects]]
  return [lmap object $objects {format "\x01%d\x01%s" $id [object_name $object]}]
}

# A list of names goes in braces as it is, so that no name gets braces of its own
proc name_list {names} {
  if {[llength $names] > 1 || [regexp {[][]} $names]} {
    return "{[join $names]}"
  }
  return [list $names]
}

proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [get_name $object]
  }
  return $name
}

proc tagged {word} {
  return [expr {![catch {lindex $word 0} first] && [string index $first 0] eq "\x01"}]
}

proc untag {word} {
  if {[tagged $word]} {
    return [lmap item $word {lindex [split $item \x01] 2}]
  }
  return $word
}

proc query_text {word} {
  set ids [lsort -unique [lmap item $word {lindex [split $item \x01] 1}]]
  if {[llength $ids] != 1} {
    error "a list of objects from several queries: $word"
  }
  lassign [lindex $::queries [lindex $ids 0]] command count
  if {[llength $word] != $count} {
    error "part of the result of '$command' is used"
  }
  return "\[$command\]"
}

proc sdc_word {word} {
  if {[tagged $word]} {
    return [query_text $word]
  }
  return [list $word]
}

proc record {command args} {
  if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $args} {
    record_port_delay $command $args
    return
  }
  lappend ::records [list $command [join [linsert [lmap word $args {sdc_word $word}] 0 $command]]]
}

proc record_port_delay {command words} {
  set clock ""
  set sides {}
  set add_delay 0
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [untag [lindex $words [incr index]]] }
      -reference_pin { incr index }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay { set add_delay 1 }
      default {
        if {[regexp {^-[a-z_]} $word]} {
          error "$command with $word and a reference pin is not resolved"
        }
        lappend values $word
      }
    }
  }
  lassign $values delay ports
  if {$clock eq "" || [llength $values] != 2} {
    error "$command [join $words]: no clock, delay or ports"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  foreach side $sides {
    set groups [dict create]
    foreach port [untag $ports] {
      dict lappend groups [port_delay $direction $side $clock $delay $port] $port
    }
    set options [list -clock $clock -$side]
    if {$add_delay} {
      lappend options -add_delay
    }
    if {[dict size $groups] == 1} {
      set objects [query_text $ports]
    }
    dict for {value names} $groups {
      if {[dict size $groups] > 1} {
        set objects "\[get_ports [name_list [lsort -dictionary $names]]\]"
      }
      lappend ::records [list $command "$command [join $options] $value $objects"]
    }
  }
}

# The helper that resolves the mean arrival is left out. Any other file that
# the constraints source is part of them.
proc source_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {proc\s+at_mean_arrival\s} $text]} {
    return
  }
  recorder eval $text
}

interp create recorder
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers} {
  recorder alias $command query $command
}
recorder alias at_mean_arrival apply {{clock} {list -clock $clock -reference_pin mean_arrival}}
recorder eval {rename source {}}
recorder alias source source_file
recorder eval {catch {rename unknown {}}}
recorder alias unknown record

# Constraints, command by command, each with the comment above it. Comments
# above the commands that look up the mean arrival are dropped with them, and
# so is the title of the file.
set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel
set lines [lrange $lines [lsearch -regexp $lines {^\s*$}] end]
set body {}
set pending {}
set command ""
set clocks_done 0
foreach line $lines {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend pending $line
    continue
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set before [llength $records]
  recorder eval $command
  set looks_up [regexp {at_mean_arrival|^\s*source\s} $command]
  set command ""
  if {[llength $records] == $before} {
    if {$looks_up} {
      set pending [lsearch -all -inline -regexp $pending {^\s*$}]
    }
    continue
  }
  set new [lrange $records $before end]
  if {!$clocks_done && [lindex $new 0 0] ni {create_clock create_generated_clock set_clock_uncertainty
      set_clock_latency set_clock_transition}} {
    lappend body "" "# The port delays hold the routed clock arrival, so the clocks are propagated." \
      "set_propagated_clock \[all_clocks\]"
    set clocks_done 1
  }
  foreach line $pending {
    if {[string trim $line] ne "" || ([llength $body] && [lindex $body end] ne "")} {
      lappend body $line
    }
  }
  set pending {}
  foreach entry $new {
    lappend body [lindex $entry 1]
  }
}
if {$command ne ""} {
  error "$constraints ends inside a command"
}

# Header
set header [list \
  "# Giraffine-DMS $mode mode at $corner (times in ps, loads in fF)" \
  "# Written by scripts/write_handoff_sdc.tcl from $constraints on $database and its" \
  "# parasitics [file tail $::env(LAYOUT_SPEF)], run $run. Generated by make views: change the constraints, not this file." \
  "#" \
  "# Port delays count from the clock edge at the clock port. They hold the clock arrival at $corner at" \
  "# the register nearest the mean arrival, early for hold and late for setup on inputs, the other" \
  "# way round on outputs, and the reconvergence credit of each port's own path:"]
dict for {clock arrival} $references {
  lappend header [format "#   %s at %s, early %.1f ps, late %.1f ps" $clock [dict get $arrival pin] \
    [dict get $arrival early] [dict get $arrival late]]
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join [concat $header [list ""] [lrange $body [expr {[lindex $body 0] eq ""}] end]] \n]
close $channel
puts "Hand-off constraints of $mode at $corner written to $output"
