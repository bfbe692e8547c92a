# Trial base: release 1.0's routed layout with a small spare group near the control port

source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. .. flow 4_0_session.tcl]

load_design 7_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
global_route -start_incremental

# Spare group in the gap of row ROW_947 (flipped) west of _053444_, with a
# tie that holds every spare input
set spares {
  spare_nand2_0 NAND2x1_ASAP7_75t_R 35532
  spare_inv_0   INVx1_ASAP7_75t_R   35856
  spare_inv_1   INVx1_ASAP7_75t_R   36018
  spare_tielo_0 TIELOx1_ASAP7_75t_R 36180
}
foreach {name master x} $spares {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient MX
  $inst setLocation $x 260010
  $inst setPlacementStatus PLACED
}
set tie [odb::dbNet_create $block spare_tie_lo]
[[$block findInst spare_tielo_0] findITerm L] connect $tie
foreach {inst pin} {spare_nand2_0 A spare_nand2_0 B spare_inv_0 A spare_inv_1 A} {
  [[$block findInst $inst] findITerm $pin] connect $tie
}
foreach {name master x} $spares {
  set inst [$block findInst $name]
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    $iterm connect [$block findNet $supply]
    $iterm setSpecial
  }
  $inst setDoNotTouch 1
}
check_placement -verbose
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/base_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]

filler_placement $filler_cells
check_placement -verbose
write_db $build_dir/base.odb
write_def $build_dir/base.def
if {$violations > 0} {
  error "$violations router violations left, listed in $build_dir/base_drc.rpt"
}
