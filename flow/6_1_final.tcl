# Filler, final checks and the views for sign-off

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/4_0_session.tcl

load_design 5_route.odb
set block [ord::get_db_block]

# Decap cells carry M1 shapes that can break spacing to the routed wires, so
# only plain fillers go in after routing
filler_placement $filler_cells
check_placement -verbose
global_connect

# Every site of every row holds a cell
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error [format "rows are not full: cells cover %.3f of %.3f um2" \
    [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]]
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

# Timing on extracted wires. The kit has one set of extraction rules, so one
# SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
if {[info exists port_reference_on_wires]} {
  read_sdc $sdc_file
  update_port_reference
}
report_clock_latency -digits 1
report_clock_skew -digits 1
report_port_skew
report_corners
report_design_area
