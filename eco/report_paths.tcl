# Paths that the ECO made or touched, on the final database's extracted wires: the MISR and frame
# signature at SS, the RGB outputs whose registers gained a load, and hold of the new flops at FF

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

# The release 1.0 layout can be read for comparison: REPORT_LAYOUT=../giraffine_dms/7_eco
set layout 8_final
if {[info exists ::env(REPORT_LAYOUT)] && $::env(REPORT_LAYOUT) ne ""} {
  set layout $::env(REPORT_LAYOUT)
}
load_design $layout.odb
read_spef -corner slow $::env(ECO_DIR)/$layout.spef
read_spef -corner fast $::env(ECO_DIR)/$layout.spef

set signature [get_pins -quiet -of_objects [get_cells -quiet u_signature.*] -filter "name == D"]
# Bits 144 to 175 of the status holding register and its copy
set new_status {}
foreach cell [get_cells {u_cfg_cdc.s_hold* u_cfg_cdc.status_copy*}] {
  if {[regexp {\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= 144} {
    lappend new_status $cell
  }
}
set holding [get_pins -of_objects $new_status -filter "name == D"]
set new_scan [get_pins -of_objects [concat [get_cells u_signature.*] $new_status] -filter "name == SI"]

puts "\nRGB outputs, setup at SS"
report_checks -path_delay max -scenes slow -to [get_ports rgb_*] -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -to [get_ports rgb_*] -digits 1
if {[llength $signature] == 0} {
  return
}
puts "\nMISR and frame signature, setup at SS"
report_checks -path_delay max -scenes slow -to $signature -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -to $signature -digits 1
puts "\nNew status bits, setup at SS"
report_checks -path_delay max -scenes slow -to $holding -group_path_count 3 -format end
puts "\nNew flops, hold at FF (data and scan links)"
report_checks -path_delay min -scenes fast -to [concat $signature $holding] -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -to $new_scan -group_path_count 3 -format end
