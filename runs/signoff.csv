name,figure,value
kpb_beam,bench_decision_latency_cycles,8
kpb_beam,bench_latency_cycles,259
kpb_beam,bench_throughput_pct,100
kpb_beam,cell_area_um2,438394
kpb_beam,core_area_um2,1.1086e+06
kpb_beam,die_area_um2,1.17013e+06
kpb_beam,excepted_endpoints,0
kpb_beam,exceptions,2
kpb_beam,hold_slack_ns,0.066381
kpb_beam,period_ns,7.352
kpb_beam,power_mw,48.3507
kpb_beam,setup_slack_ns,0.34376
kpb_beam,synth_cells,30340
kpb_beam,timed_endpoints,16494
kpb_beam,wire_length_um,1.25619e+06
kpb_top,bench_decision_latency_cycles,8
kpb_top,bench_latency_cycles,259
kpb_top,bench_throughput_pct,100
kpb_top,cell_area_um2,573819
kpb_top,core_area_um2,7.92293e+06
kpb_top,die_area_um2,8.14889e+06
kpb_top,excepted_endpoints,2364
kpb_top,exceptions,12
kpb_top,hold_slack_ns,0.097845
kpb_top,max_delays_ns,7.352
kpb_top,period_ns,7.352
kpb_top,power_mw,229.338
kpb_top,setup_slack_ns,0.304033
kpb_top,synth_cells,16086
kpb_top,timed_endpoints,20745
kpb_top,wire_length_um,3.66116e+06
