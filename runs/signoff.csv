name,figure,value
salatiga_rse,bench_full_write_cycles,6.16
salatiga_rse,bench_partial_write_cycles,11.958
salatiga_rse,bench_residency_max_cycles,171
salatiga_rse,cell_area_um2,17560.6
salatiga_rse,core_area_um2,33310.6
salatiga_rse,die_area_um2,35006.6
salatiga_rse,excepted_endpoints,5606
salatiga_rse,exceptions,15
salatiga_rse,hold_slack_ns,0.006591
salatiga_rse,max_delays_ns,0.909
salatiga_rse,multicycles,10
salatiga_rse,period_ns,0.909
salatiga_rse,power_mw,115.91
salatiga_rse,setup_slack_ns,0.059793
salatiga_rse,synth_cells,88672
salatiga_rse,timed_endpoints,109086
salatiga_rse,wire_length_um,941349
