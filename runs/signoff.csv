name,figure,value
pts,bench_cycles_per_pixel,768
pts,bench_latency_cycles,522
pts,cell_area_um2,1.53038e+06
pts,core_area_um2,3.94177e+06
pts,die_area_um2,4.02933e+06
pts,excepted_endpoints,0
pts,exceptions,1
pts,hold_slack_ns,-0.049462
pts,period_ns,7.5
pts,power_mw,128.546
pts,setup_slack_ns,-0.973844
pts,synth_cells,75222
pts,timed_endpoints,45504
pts,wire_length_um,5.6121e+06
