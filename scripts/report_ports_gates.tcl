# Setup at SS and hold at FF overall, at the RGB outputs, at the SRAMs' inputs and read data and at
# the enables of the SRAM clock gates,
# on a routed database with the given extraction of each corner

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]

set build_dir [file dirname $::env(REPORT_DATABASE)]
load_design [file tail $::env(REPORT_DATABASE)]
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF_FAST)

# The port budgets count from the registers' mean clock arrival, which the constraints look up when
# they are read, so they are read again on the extracted wires
read_sdc $sdc_file
set_propagated_clock [all_clocks]
update_port_reference

proc worst_slack {delay scene args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no [expr {$delay eq "max" ? "setup" : "hold"}] path $args at $scene"
  }
  set worst [lindex $paths 0]
  return [list [get_property $worst slack] \
    "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"]
}

proc report_group {name args} {
  lassign [worst_slack max slow {*}$args] setup setup_path
  lassign [worst_slack min fast {*}$args] hold hold_path
  puts [format "%-14s setup %8.1f ps  hold %7.1f ps" $name $setup $hold]
  puts "  setup: $setup_path"
  puts "  hold:  $hold_path"
}

puts "\nWorst slack, setup at SS and hold at FF, func mode"
report_group overall
report_group rgb_outputs -to [get_ports rgb_*]

# The SRAM macros' data inputs (setup at SS, hold at FF) and their read data
set macros [get_cells -quiet -hierarchical *u_macro]
if {[llength $macros] == 0} {
  error "no SRAM macros (*u_macro) in the design"
}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    lappend macro_inputs $pin
  }
}
report_group sram_inputs -to $macro_inputs
report_group sram_read_data -from [get_pins -of_objects $macros -filter "direction == output"]

# SRAM clock gates, where the design has them
set gates [get_cells -quiet -hierarchical *u_clock_gate.u_cell]
if {[llength $gates] > 0} {
  set worst ""
  set names {}
  foreach gate_object $gates {
    lappend names [get_full_name $gate_object]
  }
  set enables {}
  foreach gate [lsort $names] {
    lappend enables $gate/ENA
    lassign [worst_slack max slow -to [get_pins $gate/ENA]] setup path
    puts [format "GATE %-56s enable setup %7.1f ps" $gate $setup]
    if {$worst eq "" || $setup < $worst} {
      set worst $setup
    }
  }
  puts [format "SRAM gate enables: %d gates, worst setup at SS %.1f ps" [llength $gates] $worst]
  report_group gate_enables -to [get_pins $enables]
}
puts "REPORT DONE"
