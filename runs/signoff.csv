name,figure,value
pcc,bench_block_cycles,8997
pcc,bench_latency_cycles,12
pcc,cell_area_um2,682450
pcc,core_area_um2,3.80538e+06
pcc,die_area_um2,3.84795e+06
pcc,excepted_endpoints,2168
pcc,exceptions,6
pcc,hold_slack_ns,-4.32318
pcc,max_delays_ns,5
pcc,period_ns,12.2
pcc,power_mw,161.497
pcc,setup_slack_ns,-64.1008
pcc,synth_cells,55592
pcc,timed_endpoints,34832
pcc,wire_length_um,6.93272e+06
