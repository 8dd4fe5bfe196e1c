name,figure,value
salatiga_rse,bench_full_write_cycles,4.015
salatiga_rse,cell_area_um2,18024.1
salatiga_rse,core_area_um2,33310.6
salatiga_rse,die_area_um2,35006.6
salatiga_rse,excepted_endpoints,5606
salatiga_rse,exceptions,15
salatiga_rse,hold_slack_ns,0.001814
salatiga_rse,max_delays_ns,0.909
salatiga_rse,multicycles,10
salatiga_rse,period_ns,0.909
salatiga_rse,power_mw,119.143
salatiga_rse,setup_slack_ns,0.059598
salatiga_rse,synth_cells,91459
salatiga_rse,timed_endpoints,108102
salatiga_rse,wire_length_um,939000
