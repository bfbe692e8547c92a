# Detailed routing on the global routes

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/4_0_session.tcl

load_design 5_1_grt.odb

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc $build_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations left: $violations"

# Written ahead of extraction, which drops the router's patches
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
update_port_reference
report_clock_latency -digits 1
report_clock_skew -digits 1
report_port_skew
report_corners

if {$violations > 0} {
  error "$violations router violations left, listed in $build_dir/5_2_route_drc.rpt"
}
