# Worst setup at SS and hold at FF of each port group, func mode, on a routed database with the given
# extraction of each corner and the port budgets as the build's settings time them

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]

set build_dir [file dirname $::env(REPORT_DATABASE)]
load_design [file tail $::env(REPORT_DATABASE)]
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF_FAST)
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

set control_inputs [get_ports -filter "direction == input" cfg_*]
set control_outputs [get_ports -filter "direction == output" cfg_*]
puts "\nPort groups, worst setup at SS and hold at FF, func mode"
foreach {group option ports} [list \
  west_inputs -from [get_ports sbi_*] \
  east_outputs -to [get_ports sbo_*] \
  rgb_outputs -to [get_ports rgb_*] \
  control_inputs -from $control_inputs \
  control_outputs -to $control_outputs \
  pixel_reset -from [get_ports rst_pix_n] \
  config_reset -from [get_ports rst_cfg_n] \
  scan_inputs -from [get_ports scan_in*] \
  scan_outputs -to [get_ports scan_out*]] {
  lassign [worst_slack max slow $option $ports] setup setup_path
  lassign [worst_slack min fast $option $ports] hold hold_path
  puts [format "PORT GROUP %-16s setup %8.1f ps  hold %7.1f ps" $group $setup $hold]
  puts "  setup: $setup_path"
  puts "  hold:  $hold_path"
}
puts "REPORT DONE"
