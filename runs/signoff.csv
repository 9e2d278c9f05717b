name,figure,value
lpc,bench_dump_cycles,1036
lpc,bench_pair_interval_cycles,160
lpc,cell_area_um2,723686
lpc,core_area_um2,5.95058e+06
lpc,die_area_um2,6.0552e+06
lpc,die_aspect,2
lpc,excepted_endpoints,0
lpc,exceptions,2
lpc,hold_slack_ns,0.028193
lpc,period_ns,9.433
lpc,power_mw,116.676
lpc,setup_slack_ns,0.265539
lpc,synth_cells,26161
lpc,timed_endpoints,23314
lpc,wire_length_um,2.69005e+06
lpc_a1,bench_dump_cycles,1036
lpc_a1,bench_pair_interval_cycles,160
lpc_a1,cell_area_um2,723686
lpc_a1,core_area_um2,5.95058e+06
lpc_a1,die_area_um2,6.0552e+06
lpc_a1,die_aspect,2
lpc_a1,excepted_endpoints,0
lpc_a1,exceptions,2
lpc_a1,hold_slack_ns,0.028097
lpc_a1,period_ns,9.433
lpc_a1,power_mw,116.676
lpc_a1,setup_slack_ns,0.265286
lpc_a1,synth_cells,26166
lpc_a1,timed_endpoints,23314
lpc_a1,wire_length_um,2.69029e+06
lpc_b0,bench_dump_cycles,1036
lpc_b0,bench_pair_interval_cycles,160
lpc_b0,cell_area_um2,657101
lpc_b0,core_area_um2,5.95058e+06
lpc_b0,die_area_um2,6.0552e+06
lpc_b0,die_aspect,2
lpc_b0,excepted_endpoints,0
lpc_b0,exceptions,2
lpc_b0,hold_slack_ns,0.012297
lpc_b0,period_ns,9.433
lpc_b0,power_mw,96.504
lpc_b0,setup_slack_ns,0.648742
lpc_b0,synth_cells,26150
lpc_b0,timed_endpoints,23370
lpc_b0,wire_length_um,2.67777e+06
lpc_c0,bench_dump_cycles,1036
lpc_c0,bench_pair_interval_cycles,160
lpc_c0,cell_area_um2,656537
lpc_c0,core_area_um2,4.76898e+06
lpc_c0,die_area_um2,4.8672e+06
lpc_c0,die_aspect,2
lpc_c0,excepted_endpoints,0
lpc_c0,exceptions,2
lpc_c0,hold_slack_ns,0.007759
lpc_c0,period_ns,9.433
lpc_c0,power_mw,97.5589
lpc_c0,setup_slack_ns,0.266948
lpc_c0,synth_cells,26150
lpc_c0,timed_endpoints,23284
lpc_c0,wire_length_um,2.57714e+06
