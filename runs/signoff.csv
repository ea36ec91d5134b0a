name,figure,value
hdr_engine,bench_band_cycles,14911
hdr_engine,bench_band_pixels,12288
hdr_engine,bench_cycles,38411
hdr_engine,bench_sample_latency_cycles,6
hdr_engine,bench_stripe_start_cycles,771
hdr_engine,cell_area_um2,15581.5
hdr_engine,core_area_um2,83912.6
hdr_engine,cycles_per_pixel,1.21346
hdr_engine,die_area_um2,83912.6
hdr_engine,excepted_endpoints,352
hdr_engine,exceptions,17
hdr_engine,frame_cycles,1.00803e+07
hdr_engine,hold_slack_ns,0.0014
hdr_engine,max_delays_ns,15.926
hdr_engine,period_ns,0.926
hdr_engine,power_mw,120.591
hdr_engine,setup_slack_ns,0.007117
hdr_engine,synth_cells,96657
hdr_engine,timed_endpoints,72830
hdr_engine,wire_length_um,584023
hdr_engine_eco,bench_band_cycles,14911
hdr_engine_eco,bench_band_pixels,12288
hdr_engine_eco,bench_cycles,38411
hdr_engine_eco,bench_sample_latency_cycles,6
hdr_engine_eco,bench_stripe_start_cycles,771
hdr_engine_eco,cell_area_um2,15633.9
hdr_engine_eco,core_area_um2,83912.6
hdr_engine_eco,cycles_per_pixel,1.21346
hdr_engine_eco,die_area_um2,83912.6
hdr_engine_eco,excepted_endpoints,352
hdr_engine_eco,exceptions,17
hdr_engine_eco,frame_cycles,1.00803e+07
hdr_engine_eco,hold_slack_ns,0.00417
hdr_engine_eco,max_delays_ns,15.926
hdr_engine_eco,period_ns,0.926
hdr_engine_eco,power_mw,120.82
hdr_engine_eco,setup_slack_ns,0.011068
hdr_engine_eco,synth_cells,97265
hdr_engine_eco,timed_endpoints,72830
hdr_engine_eco,wire_length_um,582484
