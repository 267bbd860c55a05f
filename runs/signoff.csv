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
bdet_eco1,bench_hop_cycles,4376
bdet_eco1,bench_latency_cycles,4688
bdet_eco1,cell_area_um2,444051
bdet_eco1,core_area_um2,5.31523e+06
bdet_eco1,die_area_um2,5.41964e+06
bdet_eco1,excepted_endpoints,272
bdet_eco1,exceptions,20
bdet_eco1,hold_slack_ns,0.024472
bdet_eco1,max_delays_ns,102.5
bdet_eco1,period_ns,12.5
bdet_eco1,power_mw,126.129
bdet_eco1,setup_slack_ns,0.906831
bdet_eco1,synth_cells,28170
bdet_eco1,timed_endpoints,31062
bdet_eco1,wire_length_um,1.87985e+06
