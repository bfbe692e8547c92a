# Paths that the ECO made or touched, on the final database's extracted wires: the MISR and frame
# signature at SS, the RGB outputs whose registers gained a load, and hold of the new flops at FF

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

load_design 8_final.odb
read_spef -corner slow $::env(ECO_DIR)/8_final.spef
read_spef -corner fast $::env(ECO_DIR)/8_final.spef

set signature [get_pins -of_objects [get_cells u_signature.*] -filter "name == D"]
# Bits 144 to 175 of the status holding register and its copy
set new_status {}
foreach cell [get_cells {u_cfg_cdc.s_hold* u_cfg_cdc.status_copy*}] {
  if {[regexp {\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= 144} {
    lappend new_status $cell
  }
}
set holding [get_pins -of_objects $new_status -filter "name == D"]
set new_scan [get_pins -of_objects [concat [get_cells u_signature.*] $new_status] -filter "name == SI"]

puts "\nMISR and frame signature, setup at SS"
report_checks -path_delay max -scenes slow -to $signature -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -to $signature -digits 1
puts "\nNew status bits, setup at SS"
report_checks -path_delay max -scenes slow -to $holding -group_path_count 3 -format end
puts "\nRGB outputs, setup at SS"
report_checks -path_delay max -scenes slow -to [get_ports rgb_*] -group_path_count 3 -format end
puts "\nNew flops, hold at FF (data and scan links)"
report_checks -path_delay min -scenes fast -to [concat $signature $holding] -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -to $new_scan -group_path_count 3 -format end
