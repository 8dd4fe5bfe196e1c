name,figure,value
salatiga_rse,bench_full_write_cycles,6.16
salatiga_rse,bench_partial_write_cycles,11.958
salatiga_rse,bench_residency_max_cycles,171
salatiga_rse,cell_area_um2,17232.9
salatiga_rse,core_area_um2,33310.6
salatiga_rse,die_area_um2,35006.6
salatiga_rse,excepted_endpoints,5606
salatiga_rse,exceptions,15
salatiga_rse,hold_slack_ns,0.00605
salatiga_rse,max_delays_ns,0.909
salatiga_rse,multicycles,10
salatiga_rse,period_ns,0.909
salatiga_rse,power_mw,116.028
salatiga_rse,setup_slack_ns,0.046268
salatiga_rse,synth_cells,87175
salatiga_rse,timed_endpoints,104476
salatiga_rse,wire_length_um,962278
