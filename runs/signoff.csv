name,figure,value
gurla_rfi,bench_latency_cycles,1040
gurla_rfi,bench_pulse_spacing_cycles,1300
gurla_rfi,bench_samples_per_cycle,1
gurla_rfi,cell_area_um2,706843
gurla_rfi,core_area_um2,3.46959e+06
gurla_rfi,die_area_um2,3.54879e+06
gurla_rfi,excepted_endpoints,9548
gurla_rfi,exceptions,13
gurla_rfi,hold_slack_ns,-0.601504
gurla_rfi,max_delays_ns,13.333
gurla_rfi,period_ns,13.333
gurla_rfi,power_mw,81.4989
gurla_rfi,setup_slack_ns,-7.24309
gurla_rfi,synth_cells,55349
gurla_rfi,timed_endpoints,68431
gurla_rfi,wire_length_um,4.06295e+06
