name,figure,value
pts,bench_cycles_per_pixel,768
pts,bench_latency_cycles,522
pts,cell_area_um2,1.42069e+06
pts,core_area_um2,3.93209e+06
pts,die_area_um2,4.01956e+06
pts,excepted_endpoints,0
pts,exceptions,1
pts,hold_slack_ns,0.020138
pts,period_ns,7.5
pts,power_mw,84.4198
pts,setup_slack_ns,0.218396
pts,synth_cells,75151
pts,timed_endpoints,45460
pts,wire_length_um,5.57668e+06
