name,figure,value
grid_tile,bench_axis_updates_per_cycle,3.762
grid_tile,bench_query_latency_cycles,6
grid_tile,bench_updates_per_cycle,6.573
grid_tile,cell_area_um2,361657
grid_tile,core_area_um2,1.67109e+06
grid_tile,die_area_um2,1.7288e+06
grid_tile,excepted_endpoints,0
grid_tile,exceptions,4
grid_tile,hold_slack_ns,0.054268
grid_tile,period_ns,8.47
grid_tile,power_mw,14.8023
grid_tile,setup_slack_ns,-0.052446
grid_tile,synth_cells,24245
grid_tile,timed_endpoints,5290
grid_tile,wire_length_um,1.3267e+06
