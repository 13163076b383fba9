name,figure,value
bpt,bench_pair_cycles,9363
bpt,bench_virus_end_ns,276517
bpt,bench_virus_start_ns,274009
bpt,cell_area_um2,984230
bpt,core_area_um2,3.12935e+06
bpt,die_area_um2,3.12935e+06
bpt,excepted_endpoints,178
bpt,exceptions,14
bpt,hold_slack_ns,0.036258
bpt,max_delays_ns,20.632
bpt,period_ns,7.299
bpt,power_mw,80.5902
bpt,setup_slack_ns,-0.671071
bpt,synth_cells,52534
bpt,timed_endpoints,41916
bpt,wire_length_um,4.86053e+06
