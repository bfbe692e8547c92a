# Timing-driven placement, electrical repair and legalization

source [file dirname [info script]]/settings.tcl

read_db $build_dir/3_2_scan.odb
source [file dirname [info script]]/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $sdc_file
source $platform_dir/setRC.tcl

global_placement -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
repair_design

# Setup at SS with ideal clocks, under the sign-off derates and uncertainty
# that the constraints carry, so that the placed design already meets the
# clock that the tree and routing then have to keep
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Setup at SS with placement parasitics and ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
