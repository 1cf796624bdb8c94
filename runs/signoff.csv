name,figure,value
kpb_beam,bench_decision_latency_cycles,8
kpb_beam,bench_latency_cycles,259
kpb_beam,bench_throughput_pct,100
kpb_beam,cell_area_um2,432919
kpb_beam,core_area_um2,1.1086e+06
kpb_beam,die_area_um2,1.17013e+06
kpb_beam,excepted_endpoints,0
kpb_beam,exceptions,2
kpb_beam,hold_slack_ns,0.056829
kpb_beam,period_ns,7.352
kpb_beam,power_mw,48.2297
kpb_beam,setup_slack_ns,0.340338
kpb_beam,synth_cells,25041
kpb_beam,timed_endpoints,16464
kpb_beam,wire_length_um,1.24312e+06
