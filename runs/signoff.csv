name,figure,value
lanciano_ddc,bench_adc_samples_per_clock,2
lanciano_ddc,bench_cycles,40592
lanciano_ddc,bench_decision_interval_cycles,128
lanciano_ddc,bench_fft_points,128
lanciano_ddc,bench_trigger_latency_cycles,167
lanciano_ddc,cell_area_um2,1.0143e+06
lanciano_ddc,core_area_um2,4.20397e+06
lanciano_ddc,decision_interval_margin_cycles,0
lanciano_ddc,die_area_um2,4.32675e+06
lanciano_ddc,excepted_endpoints,3384
lanciano_ddc,exceptions,16
lanciano_ddc,hold_slack_ns,0.027564
lanciano_ddc,max_delays_ns,8.7
lanciano_ddc,period_ns,8.7
lanciano_ddc,power_mw,104.884
lanciano_ddc,setup_slack_ns,0.134967
lanciano_ddc,synth_cells,41901
lanciano_ddc,timed_endpoints,32806
lanciano_ddc,trigger_latency_margin_cycles,137
lanciano_ddc,wire_length_um,2.56065e+06
