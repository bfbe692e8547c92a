# Slack of the macro at one corner, under the block's own constraints on its layout or under a
# hand-off SDC on the hand-off netlist

set side $::env(CHECK_SIDE)
set output $::env(CHECK_OUTPUT)

if {$side eq "block"} {
  source [file join [file dirname [info script]] open_layout.tcl]
} elseif {$side eq "handoff"} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set corner $::env(LAYOUT_CORNER)
  if {$corner ni {SS TT FF}} {
    error "corner '$corner' is none of SS, TT and FF"
  }

  # The hand-off set alone: netlist, parasitics and the one SDC, which must
  # bring its clocks, drivers, loads and propagation with it. The cell LEFs
  # are read for the tap cells, which have no timing view.
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  suppress_message STA 1212
  foreach lib [string map [list _SS_ _${corner}_] $slow_libs] {
    read_liberty $lib
  }
  set_thread_count $thread_count
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(LAYOUT_SPEF)
  read_sdc $::env(LAYOUT_SDC)
  puts "Hand-off netlist $::env(CHECK_NETLIST) with $::env(LAYOUT_SDC), $corner corner"
} else {
  error "side '$side' is neither block nor handoff"
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.3f $value]
}

# Worst slack, then each port's
set file [open $output w]
puts $file "# object\tsetup_slack_ps\thold_slack_ps"
puts $file "worst\t[figure [worst_slack -max]]\t[figure [worst_slack -min]]"
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  puts $file "[get_full_name $port]\t[figure [get_property $port slack_max]]\t[figure [get_property $port slack_min]]"
}
close $file
puts "Slack at $corner from the $side side written to $output"
