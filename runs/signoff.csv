name,figure,value
julgoldite_ddc,bench_carriers_per_antenna,32
julgoldite_ddc,bench_release_spread_cycles,0
julgoldite_ddc,cell_area_um2,10682.7
julgoldite_ddc,core_area_um2,26405
julgoldite_ddc,die_area_um2,28906.6
julgoldite_ddc,excepted_endpoints,232
julgoldite_ddc,exceptions,14
julgoldite_ddc,hold_slack_ns,0.012029
julgoldite_ddc,max_delays_ns,0.47
julgoldite_ddc,period_ns,0.941176
julgoldite_ddc,power_mw,106.407
julgoldite_ddc,setup_slack_ns,0.019628
julgoldite_ddc,synth_cells,63621
julgoldite_ddc,timed_endpoints,49451
julgoldite_ddc,wire_length_um,344452
