# Port timing of the macro at one corner, from its layout or from its Liberty model

set side $::env(CHECK_SIDE)
set output $::env(CHECK_OUTPUT)

if {$side eq "layout"} {
  source [file join [file dirname [info script]] open_layout.tcl]
} elseif {$side eq "model"} {
  source [file join [file dirname [info script]] .. flow settings.tcl]

  # One instance of the model under a top with the macro's own ports
  set netlist_file [open $::env(CHECK_NETLIST)]
  set netlist [read $netlist_file]
  close $netlist_file
  set header [string range $netlist 0 [string first "\nendmodule" $netlist]]
  set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header]
  set names {}
  set lines {}
  foreach {line direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range $name;"
  }
  if {[llength $names] == 0} {
    error "no ports in $::env(CHECK_NETLIST)"
  }
  set wrapper [file rootname $output].v
  set wrapper_file [open $wrapper w]
  puts $wrapper_file "module model_top ([join $names {, }]);"
  puts $wrapper_file [join $lines \n]
  puts $wrapper_file "  $design u_macro ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper_file "endmodule"
  close $wrapper_file

  read_liberty $::env(CHECK_MODEL)
  foreach lib $slow_libs {
    if {[string match *fakeram* $lib]} {
      read_liberty $lib
    }
  }
  read_verilog $wrapper
  link_design model_top

  # The model is timed as a top would time it, under the same constraints and
  # derates. Its checks hold the derated paths inside, and its arcs take the
  # cell derate here. The clock reaches it with no delay and is propagated.
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
} else {
  error "side '$side' is neither layout nor model"
}

# Port delays of zero against the clock edge at the clock port, and no
# uncertainty, so that slack and arrival give each port's own timing
set_clock_uncertainty 0 [all_clocks]
set periods [dict create]
foreach clock [all_clocks] {
  dict set periods [get_full_name $clock] [get_property $clock period]
}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk_pix clk_cfg scan_en} || [get_property $port direction] ni {input output}} {
    continue
  }
  # The control port, its reset and scan chain 0 are on the configuration clock
  set clock [expr {[regexp {^(cfg_|rst_cfg_n|scan_(in|out)\[0\])} $name] ? "clk_cfg" : "clk_pix"}]
  if {[get_property $port direction] eq "input"} {
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
  } else {
    unset_output_delay -clock $clock $port
    set_output_delay 0 -clock $clock $port
  }
  lappend ports [list $port $name $clock]
}

# Input setup and hold against the clock port, and clock to output, each from
# the slack against a zero port delay
set file [open $output w]
puts $file "# port\tdirection\tsetup_ps\thold_ps\tclock_to_output_max_ps\tclock_to_output_min_ps"
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.2f $value]
}
foreach entry $ports {
  lassign $entry port name clock
  set period [dict get $periods $clock]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  set late [expr {[string is double -strict $late] ? $period - $late : "-"}]
  if {[get_property $port direction] eq "input"} {
    set early [expr {[string is double -strict $early] ? -$early : "-"}]
    puts $file "$name\tinput\t[figure $late]\t[figure $early]\t-\t-"
  } else {
    puts $file "$name\toutput\t-\t-\t[figure $late]\t[figure $early]"
  }
}
close $file
puts "Port timing at $::env(LAYOUT_CORNER) from the $side written to $output"
