name,figure,value
salatiga_rse,bench_full_write_cycles,6.04
salatiga_rse,bench_partial_write_cycles,11.316
salatiga_rse,bench_residency_max_cycles,163
salatiga_rse,cell_area_um2,17133.6
salatiga_rse,core_area_um2,33310.6
salatiga_rse,die_area_um2,35006.6
salatiga_rse,excepted_endpoints,5638
salatiga_rse,exceptions,15
salatiga_rse,hold_slack_ns,0.006783
salatiga_rse,max_delays_ns,0.909
salatiga_rse,multicycles,10
salatiga_rse,period_ns,0.909
salatiga_rse,power_mw,115.765
salatiga_rse,setup_slack_ns,0.067832
salatiga_rse,synth_cells,88968
salatiga_rse,timed_endpoints,103142
salatiga_rse,wire_length_um,944771
