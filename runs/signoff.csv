name,figure,value
gurla_rfi,bench_latency_cycles,1040
gurla_rfi,bench_pulse_spacing_cycles,1300
gurla_rfi,bench_samples_per_cycle,1
gurla_rfi,cell_area_um2,756815
gurla_rfi,core_area_um2,3.46963e+06
gurla_rfi,die_area_um2,3.55171e+06
gurla_rfi,excepted_endpoints,9628
gurla_rfi,exceptions,13
gurla_rfi,hold_slack_ns,0.029873
gurla_rfi,max_delays_ns,13.333
gurla_rfi,period_ns,13.333
gurla_rfi,power_mw,98.4266
gurla_rfi,setup_slack_ns,-3.17866
gurla_rfi,synth_cells,55415
gurla_rfi,timed_endpoints,68402
gurla_rfi,wire_length_um,3.53577e+06
gurla_rfi_thin,bench_latency_cycles,1040
gurla_rfi_thin,bench_pulse_spacing_cycles,1300
gurla_rfi_thin,bench_samples_per_cycle,1
gurla_rfi_thin,cell_area_um2,749265
gurla_rfi_thin,core_area_um2,3.34728e+06
gurla_rfi_thin,die_area_um2,3.42894e+06
gurla_rfi_thin,excepted_endpoints,9722
gurla_rfi_thin,exceptions,13
gurla_rfi_thin,hold_slack_ns,0.012535
gurla_rfi_thin,max_delays_ns,13.333
gurla_rfi_thin,period_ns,13.333
gurla_rfi_thin,power_mw,83.7671
gurla_rfi_thin,setup_slack_ns,-7.92636
gurla_rfi_thin,synth_cells,55478
gurla_rfi_thin,timed_endpoints,68389
gurla_rfi_thin,wire_length_um,3.69752e+06
