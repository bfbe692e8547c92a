# Global routing and timing repair on its routes

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/4_0_session.tcl

load_design 4_cts.odb

# The router stops with an error while any overflow is left, so detailed
# routing never starts on a congested design. The platform's blanket capacity
# cut of a quarter is left out: without it no gcell gets over 95% full.
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
update_port_reference
report_corners

# Repairs on global routes, which are rerouted where they changed. Hold gets
# a second pass after the slew repair, as on the tree.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin_routed
repair_design
repair_timing -hold -hold_margin $hold_margin_routed
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_latency -digits 1
report_clock_skew -digits 1
report_port_skew
report_corners
report_design_area

write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
