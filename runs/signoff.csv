name,figure,value
rxfft,bench_steady_from_ns,47850
rxfft,bench_steady_to_ns,75350
rxfft,bench_symbol_cycles,4424
rxfft,cell_area_um2,9359.14
rxfft,core_area_um2,39985.1
rxfft,die_area_um2,41780.4
rxfft,excepted_endpoints,1180
rxfft,exceptions,13
rxfft,hold_slack_ns,0.003942
rxfft,max_delays_ns,0.8888
rxfft,period_ns,0.8888
rxfft,power_mw,71.4057
rxfft,setup_slack_ns,0.022163
rxfft,synth_cells,66062
rxfft,timed_endpoints,35318
rxfft,wire_length_um,469877
rxfft_eco,bench_steady_from_ns,47850
rxfft_eco,bench_steady_to_ns,75350
rxfft_eco,bench_symbol_cycles,4424
rxfft_eco,cell_area_um2,9359.14
rxfft_eco,core_area_um2,39985.1
rxfft_eco,die_area_um2,41780.4
rxfft_eco,eco_nets_rerouted,50
rxfft_eco,excepted_endpoints,1180
rxfft_eco,exceptions,13
rxfft_eco,hold_slack_ns,0.003941
rxfft_eco,max_delays_ns,0.8888
rxfft_eco,period_ns,0.8888
rxfft_eco,power_mw,71.4067
rxfft_eco,setup_slack_ns,0.006932
rxfft_eco,synth_cells,66096
rxfft_eco,timed_endpoints,35320
rxfft_eco,wire_length_um,470364
