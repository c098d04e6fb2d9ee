name,figure,value
whitecap_cce,bench_bank_holds_per_kcycle,47
whitecap_cce,bench_cycles,13023
whitecap_cce,bench_dir_updates_per_kcycle,4161
whitecap_cce,bench_rx_flits_per_kcycle,1000
whitecap_cce,bench_tx_flits_per_kcycle,1000
whitecap_cce,cell_area_um2,18296.7
whitecap_cce,core_area_um2,35097
whitecap_cce,die_area_um2,36767.7
whitecap_cce,excepted_endpoints,1230
whitecap_cce,exceptions,25
whitecap_cce,hold_slack_ns,0.010024
whitecap_cce,max_delays_ns,1
whitecap_cce,period_ns,1
whitecap_cce,power_mw,82.1762
whitecap_cce,setup_slack_ns,0.013324
whitecap_cce,synth_cells,118836
whitecap_cce,timed_endpoints,83235
whitecap_cce,wire_length_um,835075
whitecap_cce_eco1,bench_bank_holds_per_kcycle,47
whitecap_cce_eco1,bench_cycles,13023
whitecap_cce_eco1,bench_dir_updates_per_kcycle,4161
whitecap_cce_eco1,bench_rx_flits_per_kcycle,1000
whitecap_cce_eco1,bench_tx_flits_per_kcycle,1000
whitecap_cce_eco1,cell_area_um2,18633.1
whitecap_cce_eco1,core_area_um2,35097
whitecap_cce_eco1,die_area_um2,36767.7
whitecap_cce_eco1,excepted_endpoints,1230
whitecap_cce_eco1,exceptions,25
whitecap_cce_eco1,hold_slack_ns,0.005417
whitecap_cce_eco1,max_delays_ns,1
whitecap_cce_eco1,period_ns,1
whitecap_cce_eco1,power_mw,82.6253
whitecap_cce_eco1,setup_slack_ns,0.011298
whitecap_cce_eco1,synth_cells,118180
whitecap_cce_eco1,timed_endpoints,83219
whitecap_cce_eco1,wire_length_um,867034
whitecap_cce_eco2,bench_bank_holds_per_kcycle,47
whitecap_cce_eco2,bench_cycles,13023
whitecap_cce_eco2,bench_dir_updates_per_kcycle,4161
whitecap_cce_eco2,bench_rx_flits_per_kcycle,1000
whitecap_cce_eco2,bench_tx_flits_per_kcycle,1000
whitecap_cce_eco2,cell_area_um2,17967
whitecap_cce_eco2,core_area_um2,35097
whitecap_cce_eco2,die_area_um2,36767.7
whitecap_cce_eco2,excepted_endpoints,1230
whitecap_cce_eco2,exceptions,25
whitecap_cce_eco2,hold_slack_ns,0.010875
whitecap_cce_eco2,max_delays_ns,1
whitecap_cce_eco2,period_ns,1
whitecap_cce_eco2,power_mw,82.1933
whitecap_cce_eco2,setup_slack_ns,0.007486
whitecap_cce_eco2,synth_cells,118951
whitecap_cce_eco2,timed_endpoints,83219
whitecap_cce_eco2,wire_length_um,834766
