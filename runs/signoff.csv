name,figure,value
bdet,bench_hop_cycles,4376
bdet,bench_latency_cycles,4688
bdet,cell_area_um2,444051
bdet,core_area_um2,5.31523e+06
bdet,die_area_um2,5.41964e+06
bdet,excepted_endpoints,272
bdet,exceptions,20
bdet,hold_slack_ns,0.024472
bdet,max_delays_ns,102.5
bdet,period_ns,12.5
bdet,power_mw,126.128
bdet,setup_slack_ns,0.906831
bdet,synth_cells,28227
bdet,timed_endpoints,31062
bdet,wire_length_um,1.87828e+06
