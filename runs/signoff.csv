name,figure,value
salatiga_rse,bench_full_write_cycles,6.125
salatiga_rse,bench_partial_write_cycles,12.057
salatiga_rse,bench_residency_max_cycles,186
salatiga_rse,cell_area_um2,17358.2
salatiga_rse,core_area_um2,33310.6
salatiga_rse,die_area_um2,35006.6
salatiga_rse,excepted_endpoints,5606
salatiga_rse,exceptions,15
salatiga_rse,hold_slack_ns,0.006537
salatiga_rse,max_delays_ns,0.909
salatiga_rse,multicycles,10
salatiga_rse,period_ns,0.909
salatiga_rse,power_mw,115.978
salatiga_rse,setup_slack_ns,0.036571
salatiga_rse,synth_cells,90497
salatiga_rse,timed_endpoints,105134
salatiga_rse,wire_length_um,965125
