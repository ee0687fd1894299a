name,figure,value
pcc,bench_block_cycles,8997
pcc,bench_latency_cycles,12
pcc,cell_area_um2,672495
pcc,core_area_um2,3.80538e+06
pcc,die_area_um2,3.84795e+06
pcc,excepted_endpoints,2176
pcc,exceptions,6
pcc,hold_slack_ns,-1.67464
pcc,max_delays_ns,5
pcc,period_ns,12.2
pcc,power_mw,156.666
pcc,setup_slack_ns,-4.71027
pcc,synth_cells,55592
pcc,timed_endpoints,34816
pcc,wire_length_um,5.47039e+06
