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
gurla_rfi_thin,cell_area_um2,747312
gurla_rfi_thin,core_area_um2,3.33854e+06
gurla_rfi_thin,die_area_um2,3.42017e+06
gurla_rfi_thin,excepted_endpoints,9680
gurla_rfi_thin,exceptions,13
gurla_rfi_thin,hold_slack_ns,-0.086838
gurla_rfi_thin,max_delays_ns,13.333
gurla_rfi_thin,period_ns,13.333
gurla_rfi_thin,power_mw,98.8182
gurla_rfi_thin,setup_slack_ns,-3.20999
gurla_rfi_thin,synth_cells,55399
gurla_rfi_thin,timed_endpoints,68428
gurla_rfi_thin,wire_length_um,3.64041e+06
