name,figure,value
gurla_rfi,bench_latency_cycles,1040
gurla_rfi,bench_pulse_spacing_cycles,1300
gurla_rfi,bench_samples_per_cycle,1
gurla_rfi,cell_area_um2,765678
gurla_rfi,core_area_um2,3.46963e+06
gurla_rfi,die_area_um2,3.55171e+06
gurla_rfi,excepted_endpoints,9614
gurla_rfi,exceptions,13
gurla_rfi,hold_slack_ns,0.029004
gurla_rfi,max_delays_ns,13.333
gurla_rfi,period_ns,13.333
gurla_rfi,power_mw,84.0018
gurla_rfi,setup_slack_ns,-2.10237
gurla_rfi,synth_cells,55494
gurla_rfi,timed_endpoints,68335
gurla_rfi,wire_length_um,3.53922e+06
gurla_rfi_thin,bench_latency_cycles,1040
gurla_rfi_thin,bench_pulse_spacing_cycles,1300
gurla_rfi_thin,bench_samples_per_cycle,1
gurla_rfi_thin,cell_area_um2,757449
gurla_rfi_thin,core_area_um2,3.34728e+06
gurla_rfi_thin,die_area_um2,3.42894e+06
gurla_rfi_thin,excepted_endpoints,9674
gurla_rfi_thin,exceptions,13
gurla_rfi_thin,hold_slack_ns,0.005566
gurla_rfi_thin,max_delays_ns,13.333
gurla_rfi_thin,period_ns,13.333
gurla_rfi_thin,power_mw,83.8835
gurla_rfi_thin,setup_slack_ns,-9.2838
gurla_rfi_thin,synth_cells,55478
gurla_rfi_thin,timed_endpoints,68365
gurla_rfi_thin,wire_length_um,3.72078e+06
