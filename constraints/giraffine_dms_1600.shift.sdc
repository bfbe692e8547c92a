# Giraffine-DMS scan shift mode, 1.6 GHz grade (times in ps, loads in fF)

# Clocks
create_clock -name clk_pix -period 5000 [get_ports clk_pix]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# Shift mode holds the scan enable high, so every scan flop loads its chain neighbour and the
# SRAM chip enables stay low.
set_case_analysis 1 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers once the tree is built, so the
# clocks, loads and case analysis above must come first. Every port gets 40% of the shift period.
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set config_clock [at_mean_arrival clk_cfg]

# Stripe bus and RGB stream
set_input_delay {*}$pixel_clock -max 2000 [get_ports sbi_*]
set_input_delay {*}$pixel_clock -min 0 [get_ports sbi_*]
set_output_delay {*}$pixel_clock -max 2000 [get_ports {sbo_* rgb_*}]
set_output_delay {*}$pixel_clock -min 0 [get_ports {sbo_* rgb_*}]

# Control port
set control_inputs [get_ports -filter "direction == input" cfg_*]
set control_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$config_clock -max 2000 $control_inputs
set_input_delay {*}$config_clock -min 0 $control_inputs
set_output_delay {*}$config_clock -max 2000 $control_outputs
set_output_delay {*}$config_clock -min 0 $control_outputs

# Resets
set_input_delay {*}$pixel_clock -max 2000 [get_ports rst_pix_n]
set_input_delay {*}$pixel_clock -min 0 [get_ports rst_pix_n]
set_input_delay {*}$config_clock -max 2000 [get_ports rst_cfg_n]
set_input_delay {*}$config_clock -min 0 [get_ports rst_cfg_n]

# Scan chains, chain 0 on clk_cfg and the others on clk_pix
set pixel_scan_in {}
set pixel_scan_out {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend pixel_scan_in "scan_in\[$chain\]"
  lappend pixel_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$config_clock -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$config_clock -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$pixel_clock -max 2000 [get_ports $pixel_scan_in]
set_input_delay {*}$pixel_clock -min 0 [get_ports $pixel_scan_in]
set_output_delay {*}$pixel_clock -max 2000 [get_ports $pixel_scan_out]
set_output_delay {*}$pixel_clock -min 0 [get_ports $pixel_scan_out]

# Crossings from clk_cfg to clk_pix
# Chains never mix clocks, so no shift path crosses. The functional crossings are still bounded to
# one shift period without clock latency, with their hold checks cut, because the two clock trees
# are built apart and the tester need not align them.
set_max_delay -ignore_clock_latency 5000 -from [get_cells u_cfg_cdc.c_req*] -to [get_cells u_cfg_cdc.u_p_req_sync.capture*]
set_false_path -hold -from [get_cells u_cfg_cdc.c_req*] -to [get_cells u_cfg_cdc.u_p_req_sync.capture*]
set_max_delay -ignore_clock_latency 5000 -from [get_cells u_cfg_cdc.c_hold*] -to [get_cells u_cfg_cdc.pending_height*]
set_false_path -hold -from [get_cells u_cfg_cdc.c_hold*] -to [get_cells u_cfg_cdc.pending_height*]
set_max_delay -ignore_clock_latency 5000 -from [get_cells u_cfg_cdc.s_ack*] -to [get_cells u_cfg_cdc.u_s_ack_sync.capture*]
set_false_path -hold -from [get_cells u_cfg_cdc.s_ack*] -to [get_cells u_cfg_cdc.u_s_ack_sync.capture*]

# Crossings from clk_pix to clk_cfg
# Bounded in the same way and for the same reason as those in the other direction.
set_max_delay -ignore_clock_latency 5000 -from [get_cells u_cfg_cdc.s_req*] -to [get_cells u_cfg_cdc.u_s_req_sync.capture*]
set_false_path -hold -from [get_cells u_cfg_cdc.s_req*] -to [get_cells u_cfg_cdc.u_s_req_sync.capture*]
set_max_delay -ignore_clock_latency 5000 -from [get_cells u_cfg_cdc.s_hold*] -to [get_cells u_cfg_cdc.status_copy*]
set_false_path -hold -from [get_cells u_cfg_cdc.s_hold*] -to [get_cells u_cfg_cdc.status_copy*]
set_max_delay -ignore_clock_latency 5000 -from [get_cells u_cfg_cdc.p_ack*] -to [get_cells u_cfg_cdc.u_c_ack_sync.capture*]
set_false_path -hold -from [get_cells u_cfg_cdc.p_ack*] -to [get_cells u_cfg_cdc.u_c_ack_sync.capture*]
