name,figure,value
lpc,bench_dump_cycles,1036
lpc,bench_pair_interval_cycles,160
lpc,cell_area_um2,718080
lpc,core_area_um2,5.95058e+06
lpc,die_area_um2,6.0552e+06
lpc,die_aspect,2
lpc,excepted_endpoints,0
lpc,exceptions,2
lpc,hold_slack_ns,0.035629
lpc,period_ns,9.433
lpc,power_mw,117.244
lpc,setup_slack_ns,0.220727
lpc,synth_cells,26161
lpc,timed_endpoints,23290
lpc,wire_length_um,2.69275e+06
