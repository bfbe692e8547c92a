name,figure,value
giraffine_dms,bench_extra_latency_cycles,52
giraffine_dms,bench_lanes,2
giraffine_dms,bench_pixels_per_cycle,2
giraffine_dms,cell_area_um2,8405.98
giraffine_dms,core_area_um2,33034.8
giraffine_dms,die_area_um2,35292.9
giraffine_dms,excepted_endpoints,648
giraffine_dms,exceptions,26
giraffine_dms,hold_slack_ns,0.009024
giraffine_dms,max_delays_ns,5.678
giraffine_dms,period_ns,0.678
giraffine_dms,pixels_per_lane_cycle,1
giraffine_dms,power_mw,123.714
giraffine_dms,setup_slack_ns,0.021495
giraffine_dms,synth_cells,48160
giraffine_dms,timed_endpoints,50034
giraffine_dms,wire_length_um,333257
giraffine_dms_1600,bench_extra_latency_cycles,52
giraffine_dms_1600,bench_lanes,2
giraffine_dms_1600,bench_pixels_per_cycle,2
giraffine_dms_1600,cell_area_um2,8682.01
giraffine_dms_1600,core_area_um2,33034.8
giraffine_dms_1600,die_area_um2,35292.9
giraffine_dms_1600,excepted_endpoints,776
giraffine_dms_1600,exceptions,26
giraffine_dms_1600,hold_slack_ns,0.0081
giraffine_dms_1600,max_delays_ns,5.625
giraffine_dms_1600,period_ns,0.625
giraffine_dms_1600,pixels_per_lane_cycle,1
giraffine_dms_1600,power_mw,134.561
giraffine_dms_1600,setup_slack_ns,0.015832
giraffine_dms_1600,synth_cells,50712
giraffine_dms_1600,timed_endpoints,50546
giraffine_dms_1600,wire_length_um,361747
giraffine_dms_1lane,bench_extra_latency_cycles,58
giraffine_dms_1lane,bench_lanes,1
giraffine_dms_1lane,bench_pixels_per_cycle,1.0001
giraffine_dms_1lane,cell_area_um2,5781.68
giraffine_dms_1lane,core_area_um2,29002
giraffine_dms_1lane,die_area_um2,31120.1
giraffine_dms_1lane,excepted_endpoints,776
giraffine_dms_1lane,exceptions,26
giraffine_dms_1lane,hold_slack_ns,0.009409
giraffine_dms_1lane,max_delays_ns,5.678
giraffine_dms_1lane,period_ns,0.678
giraffine_dms_1lane,pixels_per_lane_cycle,1.0001
giraffine_dms_1lane,power_mw,115.733
giraffine_dms_1lane,setup_slack_ns,0.017165
giraffine_dms_1lane,synth_cells,31881
giraffine_dms_1lane,timed_endpoints,37390
giraffine_dms_1lane,wire_length_um,255854
giraffine_dms_b0,bench_extra_latency_cycles,52
giraffine_dms_b0,bench_lanes,2
giraffine_dms_b0,bench_pixels_per_cycle,2
giraffine_dms_b0,cell_area_um2,8726.07
giraffine_dms_b0,core_area_um2,33034.8
giraffine_dms_b0,die_area_um2,35292.9
giraffine_dms_b0,excepted_endpoints,776
giraffine_dms_b0,exceptions,26
giraffine_dms_b0,hold_slack_ns,0.006813
giraffine_dms_b0,max_delays_ns,5.678
giraffine_dms_b0,period_ns,0.678
giraffine_dms_b0,pixels_per_lane_cycle,1
giraffine_dms_b0,power_mw,125.232
giraffine_dms_b0,setup_slack_ns,0.023199
giraffine_dms_b0,synth_cells,48972
giraffine_dms_b0,timed_endpoints,50766
giraffine_dms_b0,wire_length_um,399300
giraffine_dms_b1,bench_extra_latency_cycles,52
giraffine_dms_b1,bench_lanes,2
giraffine_dms_b1,bench_pixels_per_cycle,2
giraffine_dms_b1,cell_area_um2,8726.07
giraffine_dms_b1,core_area_um2,33034.8
giraffine_dms_b1,die_area_um2,35292.9
giraffine_dms_b1,excepted_endpoints,776
giraffine_dms_b1,exceptions,26
giraffine_dms_b1,hold_slack_ns,0.006829
giraffine_dms_b1,max_delays_ns,5.678
giraffine_dms_b1,period_ns,0.678
giraffine_dms_b1,pixels_per_lane_cycle,1
giraffine_dms_b1,power_mw,125.19
giraffine_dms_b1,setup_slack_ns,0.0232
giraffine_dms_b1,synth_cells,48715
giraffine_dms_b1,timed_endpoints,50766
giraffine_dms_b1,wire_length_um,399460
giraffine_dms_c0,bench_extra_latency_cycles,52
giraffine_dms_c0,bench_lanes,2
giraffine_dms_c0,bench_pixels_per_cycle,2
giraffine_dms_c0,cell_area_um2,8867.03
giraffine_dms_c0,core_area_um2,33034.8
giraffine_dms_c0,die_area_um2,35292.9
giraffine_dms_c0,excepted_endpoints,776
giraffine_dms_c0,exceptions,26
giraffine_dms_c0,hold_slack_ns,0.014743
giraffine_dms_c0,max_delays_ns,5.678
giraffine_dms_c0,period_ns,0.678
giraffine_dms_c0,pixels_per_lane_cycle,1
giraffine_dms_c0,power_mw,102.54
giraffine_dms_c0,setup_slack_ns,0.01731
giraffine_dms_c0,synth_cells,49584
giraffine_dms_c0,timed_endpoints,50858
giraffine_dms_c0,wire_length_um,381913
giraffine_dms_d0,bench_extra_latency_cycles,52
giraffine_dms_d0,bench_lanes,2
giraffine_dms_d0,bench_pixels_per_cycle,2
giraffine_dms_d0,cell_area_um2,8824.79
giraffine_dms_d0,core_area_um2,29002
giraffine_dms_d0,die_area_um2,31120.1
giraffine_dms_d0,excepted_endpoints,776
giraffine_dms_d0,exceptions,26
giraffine_dms_d0,hold_slack_ns,0.013124
giraffine_dms_d0,max_delays_ns,5.678
giraffine_dms_d0,period_ns,0.678
giraffine_dms_d0,pixels_per_lane_cycle,1
giraffine_dms_d0,power_mw,102.217
giraffine_dms_d0,setup_slack_ns,0.021934
giraffine_dms_d0,synth_cells,49382
giraffine_dms_d0,timed_endpoints,50826
giraffine_dms_d0,wire_length_um,358599
giraffine_dms_eco1,bench_extra_latency_cycles,52
giraffine_dms_eco1,bench_lanes,2
giraffine_dms_eco1,bench_pixels_per_cycle,2
giraffine_dms_eco1,cell_area_um2,8514.46
giraffine_dms_eco1,core_area_um2,33034.8
giraffine_dms_eco1,die_area_um2,35292.9
giraffine_dms_eco1,excepted_endpoints,776
giraffine_dms_eco1,exceptions,26
giraffine_dms_eco1,hold_slack_ns,0.008396
giraffine_dms_eco1,max_delays_ns,5.678
giraffine_dms_eco1,period_ns,0.678
giraffine_dms_eco1,pixels_per_lane_cycle,1
giraffine_dms_eco1,power_mw,124.04
giraffine_dms_eco1,setup_slack_ns,0.019499
giraffine_dms_eco1,synth_cells,48620
giraffine_dms_eco1,timed_endpoints,50546
giraffine_dms_eco1,wire_length_um,358483
