name,figure,value
dhole_ire,bench_cycles,8021
dhole_ire,bench_idle_copy_per_kcycle,500
dhole_ire,bench_live_latency_cycles,4
dhole_ire,bench_live_per_kcycle,1000
dhole_ire,cell_area_um2,10120.1
dhole_ire,core_area_um2,22426.4
dhole_ire,die_area_um2,23091.5
dhole_ire,excepted_endpoints,5850
dhole_ire,exceptions,10
dhole_ire,hold_slack_ns,0.002817
dhole_ire,max_delays_ns,5.943
dhole_ire,period_ns,0.943
dhole_ire,power_mw,57.0273
dhole_ire,setup_slack_ns,0.028235
dhole_ire,synth_cells,53118
dhole_ire,timed_endpoints,63208
dhole_ire,wire_length_um,582100
