name,figure,value
doppler_engine,bench_ascan_samples_per_cycle,2
doppler_engine,bench_bscan_wait_cycles,0
doppler_engine,bench_cycles,121545
doppler_engine,bench_unwrap_cycles_per_pixel,2.9712
doppler_engine,cell_area_um2,17580.2
doppler_engine,core_area_um2,48028.2
doppler_engine,die_area_um2,48999.1
doppler_engine,excepted_endpoints,45332
doppler_engine,exceptions,8
doppler_engine,hold_slack_ns,0.005973
doppler_engine,max_delays_ns,10.941
doppler_engine,period_ns,0.941
doppler_engine,power_mw,66.8298
doppler_engine,setup_slack_ns,0.008457
doppler_engine,synth_cells,115111
doppler_engine,timed_endpoints,100080
doppler_engine,wire_length_um,939237
