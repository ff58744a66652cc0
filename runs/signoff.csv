name,figure,value
doppler_engine,bench_ascan_samples_per_cycle,2
doppler_engine,bench_bscan_wait_cycles,0
doppler_engine,bench_cycles,121758
doppler_engine,bench_unwrap_cycles_per_pixel,3.2351
doppler_engine,cell_area_um2,17407.6
doppler_engine,core_area_um2,48028.2
doppler_engine,die_area_um2,48999.1
doppler_engine,excepted_endpoints,5960
doppler_engine,exceptions,9
doppler_engine,hold_slack_ns,0.007132
doppler_engine,max_delays_ns,10.941
doppler_engine,period_ns,0.941
doppler_engine,power_mw,67.0929
doppler_engine,setup_slack_ns,0.007693
doppler_engine,synth_cells,113871
doppler_engine,timed_endpoints,80044
doppler_engine,wire_length_um,920977
