name,figure,value
rxfft,bench_steady_from_ns,47850
rxfft,bench_steady_to_ns,75350
rxfft,bench_symbol_cycles,4424
rxfft,cell_area_um2,9340.92
rxfft,core_area_um2,39985.1
rxfft,die_area_um2,41780.4
rxfft,excepted_endpoints,1180
rxfft,exceptions,13
rxfft,hold_slack_ns,0.004814
rxfft,max_delays_ns,0.8888
rxfft,period_ns,0.8888
rxfft,power_mw,71.3798
rxfft,setup_slack_ns,0.041272
rxfft,synth_cells,66062
rxfft,timed_endpoints,35306
rxfft,wire_length_um,470490
rxfft_eco,bench_steady_from_ns,47850
rxfft_eco,bench_steady_to_ns,75350
rxfft_eco,bench_symbol_cycles,4424
rxfft_eco,cell_area_um2,9340.92
rxfft_eco,core_area_um2,39985.1
rxfft_eco,die_area_um2,41780.4
rxfft_eco,eco_nets_rerouted,49
rxfft_eco,excepted_endpoints,1180
rxfft_eco,exceptions,13
rxfft_eco,hold_slack_ns,0.004516
rxfft_eco,max_delays_ns,0.8888
rxfft_eco,period_ns,0.8888
rxfft_eco,power_mw,71.3805
rxfft_eco,setup_slack_ns,0.041165
rxfft_eco,synth_cells,66096
rxfft_eco,timed_endpoints,35308
rxfft_eco,wire_length_um,470889
