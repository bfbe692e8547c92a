# Synthesis of giraffine_dms at the slow corner (SS, 0.63 V, 100 C)

# Output folder and thread count, from tools.mk
lassign $argv output_folder thread_count
set_thread_count $thread_count
file mkdir $output_folder

# Libraries, all three flavours; the SRAM views come last because the first file sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty \
    $library_folder/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $library_folder/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $library_folder/fakeram_256x64.lib $library_folder/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Cells
# The platform bars the smallest cells to ease routing congestion, and the scan and clock gate
# cells. Flops without a scan twin are barred too, so that every register maps to DFFHQN and the
# layout can swap it for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# SLVT cells leak about six times as much as LVT ones, and the specification allows them on at most
# a quarter of the cells. The tool bounds no flavour's share and only prices leakage: at its default
# of 0.04 about 18% of the cells came out SLVT, and 0.15 gives about 7% at the same estimated slack,
# which leaves room for the layout's timing repair.
set_layout_estimate -figures {leak_price 0.15}

# Design
read_rtl -top giraffine_dms [lsort [glob rtl/*.v]]

# Registers keep their names, values and polarity, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sdc_file constraints/giraffine_dms.func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates are instantiated by hand and stay as written, also where one is open all the time.
set_dont_touch [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R} *]

# Revision ties
# Release 4.0's revision byte comes from a pair of tie cells per bit, and metal alone moves a bit to
# the other tie, so both cells of every pair must stay, the unused one too. Only the cells of that
# wrapper are named: builds without it keep their tie cells as synthesis chooses them.
set revision_ties [get_cells -quiet u_cfg_regs.u_revision.*]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
}

synthesize -stages $output_folder/stages
write_netlist $output_folder/synth.v

# Reports
report_results > $output_folder/synth_results.txt
report_cell_usage > $output_folder/synth_cells.txt
report_checks -group_path_count 10 -format end > $output_folder/synth_endpoints.txt
report_checks -group_path_count 3 > $output_folder/synth_paths.txt
report_estimate -path_count 4 > $output_folder/synth_estimate.txt

# Area by kind, with each flop counted as the scan flop that will replace it
set counts [dict create cells 0 buffers 0 ties 0 LVT 0 RVT 0 SLVT 0 flops 0 gates 0 macros 0]
set areas [dict create combinational 0.0 sequential 0.0 gates 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  if {[string match ICG* $master]} {
    dict incr counts gates
    dict set areas gates [expr {[dict get $areas gates] + $area}]
  } elseif {[string match DFF* $master]} {
    dict incr counts flops
    regsub {^DFFHQN} $master SDFH scan_master
    set area [get_property [get_lib_cells */$scan_master] area]
    dict set areas sequential [expr {[dict get $areas sequential] + $area}]
  } else {
    if {[get_property $cell is_buffer]} {
      dict incr counts buffers
    } elseif {[string match TIE* $master]} {
      dict incr counts ties
    }
    dict set areas combinational [expr {[dict get $areas combinational] + $area}]
  }
}

set summary [open $output_folder/synth_summary.txt w]
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
puts $summary [format "%-34s %10d" "cells" [dict get $counts cells]]
puts $summary [format "%-34s %10d" "standard cells without buffers, ties" \
  [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]]
foreach kind {flops gates macros buffers ties} {
  puts $summary [format "%-34s %10d" $kind [dict get $counts $kind]]
}
foreach clock {clk_pix clk_cfg} {
  set count 0
  foreach cell [all_registers -cells -clock $clock] {
    if {![get_property $cell is_macro]} {
      incr count
    }
  }
  puts $summary [format "%-34s %10d" "flops on $clock" $count]
}
foreach flavour {LVT RVT SLVT} {
  puts $summary [format "%-34s %9.1f%%" "$flavour share of standard cells" \
    [expr {100.0 * [dict get $counts $flavour] / $standard}]]
}
puts $summary [format "%-34s %10.1f" "combinational area (um2)" [dict get $areas combinational]]
puts $summary [format "%-34s %10.1f" "sequential area as scan (um2)" [dict get $areas sequential]]
puts $summary [format "%-34s %10.1f" "clock gate area (um2)" [dict get $areas gates]]
puts $summary [format "%-34s %10.1f" "macro area (um2)" [dict get $areas macros]]
puts $summary [format "%-34s %10.1f" "worst setup slack (ps)" [worst_slack -max]]
close $summary
