name,figure,value
stayla_dsl,bench_cycles,3485
stayla_dsl,bench_cycles_per_pixel,4
stayla_dsl,cell_area_um2,21857.7
stayla_dsl,core_area_um2,74335.8
stayla_dsl,die_area_um2,77298.7
stayla_dsl,excepted_endpoints,324
stayla_dsl,exceptions,10
stayla_dsl,hold_slack_ns,0.007483
stayla_dsl,max_delays_ns,5.1
stayla_dsl,period_ns,0.6779
stayla_dsl,power_mw,196.902
stayla_dsl,setup_slack_ns,0.011539
stayla_dsl,synth_cells,128384
stayla_dsl,timed_endpoints,118218
stayla_dsl,wire_length_um,1.30261e+06
