# ECO step 8: fill, connectivity and the views for sign-off

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

load_design 7_repair.odb
set block [ord::get_db_block]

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

# Every signal net with more than one pin is wired
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets have no wires: [lrange $open_nets 0 9]"
}

write_db $::env(ECO_DIR)/8_final.odb
write_def $::env(ECO_DIR)/8_final.def
write_verilog -remove_cells $filler_cells $::env(ECO_DIR)/8_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_DIR)/8_final.spef
read_spef $::env(ECO_DIR)/8_final.spef
report_clock_latency -digits 1
report_clock_skew -digits 1
report_port_skew
report_corners
report_design_area
