name,figure,value
pts,bench_cycles_per_pixel,768
pts,bench_latency_cycles,522
pts,cell_area_um2,1.42353e+06
pts,core_area_um2,3.94177e+06
pts,die_area_um2,4.02933e+06
pts,excepted_endpoints,0
pts,exceptions,1
pts,hold_slack_ns,0.038247
pts,period_ns,7.5
pts,power_mw,84.864
pts,setup_slack_ns,0.200143
pts,synth_cells,75125
pts,timed_endpoints,45460
pts,wire_length_um,5.58401e+06
