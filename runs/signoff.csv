name,figure,value
lsq,bench_drains_per_cycle,0.995
lsq,bench_loads_per_cycle,1.991
lsq,bench_stores_per_cycle,0.995
lsq,cell_area_um2,612251
lsq,core_area_um2,4.58043e+06
lsq,die_area_um2,4.6818e+06
lsq,excepted_endpoints,0
lsq,exceptions,4
lsq,hold_slack_ns,0.044493
lsq,period_ns,12.66
lsq,power_mw,123.49
lsq,setup_slack_ns,0.077101
lsq,synth_cells,51205
lsq,timed_endpoints,37164
lsq,wire_length_um,4.1826e+06
