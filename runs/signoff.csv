name,figure,value
grid_tile,cell_area_um2,353356
grid_tile,core_area_um2,1.67109e+06
grid_tile,die_area_um2,1.7288e+06
grid_tile,excepted_endpoints,0
grid_tile,exceptions,4
grid_tile,hold_slack_ns,-0.02396
grid_tile,period_ns,8.47
grid_tile,power_mw,14.45
grid_tile,setup_slack_ns,-0.472738
grid_tile,timed_endpoints,5290
grid_tile,wire_length_um,1.32169e+06
