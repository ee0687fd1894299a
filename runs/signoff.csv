name,figure,value
pcc,bench_block_cycles,8997
pcc,bench_latency_cycles,12
pcc,cell_area_um2,698522
pcc,core_area_um2,3.80538e+06
pcc,die_area_um2,3.84795e+06
pcc,excepted_endpoints,2192
pcc,exceptions,5
pcc,hold_slack_ns,0.050492
pcc,max_delays_ns,5
pcc,period_ns,12.2
pcc,power_mw,153.082
pcc,setup_slack_ns,-1.26979
pcc,synth_cells,55592
pcc,timed_endpoints,42750
pcc,wire_length_um,5.13632e+06
pcc_eco,bench_block_cycles,8997
pcc_eco,bench_latency_cycles,12
pcc_eco,cell_area_um2,700034
pcc_eco,core_area_um2,3.80538e+06
pcc_eco,die_area_um2,3.84795e+06
pcc_eco,excepted_endpoints,2208
pcc_eco,exceptions,5
pcc_eco,hold_slack_ns,0.049509
pcc_eco,max_delays_ns,5
pcc_eco,period_ns,12.2
pcc_eco,power_mw,153.11
pcc_eco,setup_slack_ns,-1.27695
pcc_eco,synth_cells,56235
pcc_eco,timed_endpoints,42778
pcc_eco,wire_length_um,5.14133e+06
