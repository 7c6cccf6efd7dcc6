name,figure,value
grid_fuser,bench_axis_updates_per_cycle,3.762
grid_fuser,bench_query_latency_cycles,6
grid_fuser,bench_updates_per_cycle,6.573
grid_fuser,cell_area_um2,1.03503e+06
grid_fuser,core_area_um2,1.15334e+07
grid_fuser,die_area_um2,1.16818e+07
grid_fuser,excepted_endpoints,480
grid_fuser,exceptions,9
grid_fuser,hold_slack_ns,0.047188
grid_fuser,max_delays_ns,58.47
grid_fuser,period_ns,8.47
grid_fuser,power_mw,104.473
grid_fuser,setup_slack_ns,0.089029
grid_fuser,synth_cells,48272
grid_fuser,timed_endpoints,36470
grid_fuser,wire_length_um,4.11017e+06
grid_fuser_compact,bench_axis_updates_per_cycle,3.762
grid_fuser_compact,bench_query_latency_cycles,6
grid_fuser_compact,bench_updates_per_cycle,6.573
grid_fuser_compact,cell_area_um2,1.09448e+06
grid_fuser_compact,core_area_um2,1.02533e+07
grid_fuser_compact,die_area_um2,1.03932e+07
grid_fuser_compact,excepted_endpoints,480
grid_fuser_compact,exceptions,9
grid_fuser_compact,hold_slack_ns,0.036259
grid_fuser_compact,max_delays_ns,58.47
grid_fuser_compact,period_ns,8.47
grid_fuser_compact,power_mw,112.849
grid_fuser_compact,setup_slack_ns,0.013965
grid_fuser_compact,synth_cells,48272
grid_fuser_compact,timed_endpoints,36470
grid_fuser_compact,wire_length_um,4.3507e+06
grid_tile,bench_axis_updates_per_cycle,3.762
grid_tile,bench_query_latency_cycles,6
grid_tile,bench_updates_per_cycle,6.573
grid_tile,cell_area_um2,367929
grid_tile,core_area_um2,1.67109e+06
grid_tile,die_area_um2,1.7288e+06
grid_tile,excepted_endpoints,0
grid_tile,exceptions,4
grid_tile,hold_slack_ns,0.046097
grid_tile,period_ns,8.47
grid_tile,power_mw,15.2662
grid_tile,setup_slack_ns,0.15365
grid_tile,synth_cells,25260
grid_tile,timed_endpoints,5290
grid_tile,wire_length_um,1.26279e+06
