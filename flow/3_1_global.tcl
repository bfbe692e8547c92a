# First global placement, which the scan chains are ordered by

source [file dirname [info script]]/settings.tcl

read_db $build_dir/2_floorplan.odb
source [file dirname [info script]]/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $sdc_file
source $platform_dir/setRC.tcl

global_placement -density $place_density
if {[info exists spare_group_cells]} { source [file dirname [info script]]/spares.tcl }

write_db $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def
