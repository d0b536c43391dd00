name,figure,value
julgoldite_ddc,bench_carriers_per_antenna,32
julgoldite_ddc,bench_release_spread_cycles,0
julgoldite_ddc,cell_area_um2,10684.2
julgoldite_ddc,core_area_um2,26405
julgoldite_ddc,die_area_um2,28906.6
julgoldite_ddc,excepted_endpoints,232
julgoldite_ddc,exceptions,14
julgoldite_ddc,hold_slack_ns,0.014181
julgoldite_ddc,max_delays_ns,0.47
julgoldite_ddc,period_ns,0.941176
julgoldite_ddc,power_mw,89.2652
julgoldite_ddc,setup_slack_ns,0.032114
julgoldite_ddc,synth_cells,63992
julgoldite_ddc,timed_endpoints,50574
julgoldite_ddc,wire_length_um,343565
julgoldite_ddc_eco1,bench_carriers_per_antenna,32
julgoldite_ddc_eco1,bench_release_spread_cycles,0
julgoldite_ddc_eco1,cell_area_um2,10682.7
julgoldite_ddc_eco1,core_area_um2,26405
julgoldite_ddc_eco1,die_area_um2,28906.6
julgoldite_ddc_eco1,excepted_endpoints,232
julgoldite_ddc_eco1,exceptions,14
julgoldite_ddc_eco1,hold_slack_ns,0.011966
julgoldite_ddc_eco1,max_delays_ns,0.47
julgoldite_ddc_eco1,period_ns,0.941176
julgoldite_ddc_eco1,power_mw,106.41
julgoldite_ddc_eco1,setup_slack_ns,0.012986
julgoldite_ddc_eco1,synth_cells,63374
julgoldite_ddc_eco1,timed_endpoints,49465
julgoldite_ddc_eco1,wire_length_um,346559
