name,figure,value
dhole_ire,bench_cycles,8044
dhole_ire,bench_idle_copy_per_kcycle,500
dhole_ire,bench_live_latency_cycles,4
dhole_ire,bench_live_per_kcycle,1000
dhole_ire,cell_area_um2,9904.59
dhole_ire,core_area_um2,22426.4
dhole_ire,die_area_um2,23091.5
dhole_ire,excepted_endpoints,5796
dhole_ire,exceptions,10
dhole_ire,hold_slack_ns,0.00587
dhole_ire,max_delays_ns,5.943
dhole_ire,period_ns,0.943
dhole_ire,power_mw,56.4657
dhole_ire,setup_slack_ns,0.039992
dhole_ire,synth_cells,52080
dhole_ire,timed_endpoints,63056
dhole_ire,wire_length_um,562790
dhole_ire_eco1,bench_cycles,8044
dhole_ire_eco1,bench_idle_copy_per_kcycle,500
dhole_ire_eco1,bench_live_latency_cycles,4
dhole_ire_eco1,bench_live_per_kcycle,1000
dhole_ire_eco1,cell_area_um2,9904.59
dhole_ire_eco1,core_area_um2,22426.4
dhole_ire_eco1,die_area_um2,23091.5
dhole_ire_eco1,excepted_endpoints,5900
dhole_ire_eco1,exceptions,10
dhole_ire_eco1,hold_slack_ns,0.005989
dhole_ire_eco1,max_delays_ns,5.943
dhole_ire_eco1,period_ns,0.943
dhole_ire_eco1,power_mw,56.5032
dhole_ire_eco1,setup_slack_ns,0.035577
dhole_ire_eco1,synth_cells,53022
dhole_ire_eco1,timed_endpoints,63225
dhole_ire_eco1,wire_length_um,575685
dhole_ire_eco2,bench_cycles,8044
dhole_ire_eco2,bench_idle_copy_per_kcycle,500
dhole_ire_eco2,bench_live_latency_cycles,4
dhole_ire_eco2,bench_live_per_kcycle,1000
dhole_ire_eco2,cell_area_um2,9904.59
dhole_ire_eco2,core_area_um2,22426.4
dhole_ire_eco2,die_area_um2,23091.5
dhole_ire_eco2,excepted_endpoints,5948
dhole_ire_eco2,exceptions,10
dhole_ire_eco2,hold_slack_ns,0.006096
dhole_ire_eco2,max_delays_ns,5.943
dhole_ire_eco2,period_ns,0.943
dhole_ire_eco2,power_mw,56.5133
dhole_ire_eco2,setup_slack_ns,0.034553
dhole_ire_eco2,synth_cells,53237
dhole_ire_eco2,timed_endpoints,63297
dhole_ire_eco2,wire_length_um,581532
