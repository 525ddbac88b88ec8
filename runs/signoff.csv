name,figure,value
lanciano_ddc,bench_adc_samples_per_clock,2
lanciano_ddc,bench_cycles,40592
lanciano_ddc,bench_decision_interval_cycles,128
lanciano_ddc,bench_fft_points,128
lanciano_ddc,bench_trigger_latency_cycles,167
lanciano_ddc,cell_area_um2,1.02686e+06
lanciano_ddc,core_area_um2,4.20397e+06
lanciano_ddc,decision_interval_margin_cycles,0
lanciano_ddc,die_area_um2,4.32675e+06
lanciano_ddc,excepted_endpoints,3384
lanciano_ddc,exceptions,16
lanciano_ddc,hold_slack_ns,0.038975
lanciano_ddc,max_delays_ns,8.7
lanciano_ddc,period_ns,8.7
lanciano_ddc,power_mw,112.352
lanciano_ddc,setup_slack_ns,0.341
lanciano_ddc,synth_cells,41829
lanciano_ddc,timed_endpoints,32807
lanciano_ddc,trigger_latency_margin_cycles,137
lanciano_ddc,wire_length_um,2.6138e+06
lanciano_ddc_eco_a,bench_adc_samples_per_clock,2
lanciano_ddc_eco_a,bench_cycles,40592
lanciano_ddc_eco_a,bench_decision_interval_cycles,128
lanciano_ddc_eco_a,bench_fft_points,128
lanciano_ddc_eco_a,bench_trigger_latency_cycles,167
lanciano_ddc_eco_a,cell_area_um2,1.02843e+06
lanciano_ddc_eco_a,core_area_um2,4.20397e+06
lanciano_ddc_eco_a,decision_interval_margin_cycles,0
lanciano_ddc_eco_a,die_area_um2,4.32675e+06
lanciano_ddc_eco_a,excepted_endpoints,3412
lanciano_ddc_eco_a,exceptions,16
lanciano_ddc_eco_a,hold_slack_ns,0.03867
lanciano_ddc_eco_a,max_delays_ns,8.7
lanciano_ddc_eco_a,period_ns,8.7
lanciano_ddc_eco_a,power_mw,112.443
lanciano_ddc_eco_a,setup_slack_ns,0.335016
lanciano_ddc_eco_a,synth_cells,41881
lanciano_ddc_eco_a,timed_endpoints,32891
lanciano_ddc_eco_a,trigger_latency_margin_cycles,137
lanciano_ddc_eco_a,wire_length_um,2.62383e+06
lanciano_ddc_eco_ab,bench_adc_samples_per_clock,2
lanciano_ddc_eco_ab,bench_cycles,40592
lanciano_ddc_eco_ab,bench_dc_spur_dbfs,-157.4
lanciano_ddc_eco_ab,bench_dc_spur_truncated_dbfs,-96.4
lanciano_ddc_eco_ab,bench_decision_interval_cycles,128
lanciano_ddc_eco_ab,bench_fft_points,128
lanciano_ddc_eco_ab,bench_trigger_latency_cycles,167
lanciano_ddc_eco_ab,cell_area_um2,1.02949e+06
lanciano_ddc_eco_ab,core_area_um2,4.20397e+06
lanciano_ddc_eco_ab,decision_interval_margin_cycles,0
lanciano_ddc_eco_ab,die_area_um2,4.32675e+06
lanciano_ddc_eco_ab,excepted_endpoints,3412
lanciano_ddc_eco_ab,exceptions,16
lanciano_ddc_eco_ab,hold_slack_ns,0.038895
lanciano_ddc_eco_ab,max_delays_ns,8.7
lanciano_ddc_eco_ab,period_ns,8.7
lanciano_ddc_eco_ab,power_mw,112.496
lanciano_ddc_eco_ab,setup_slack_ns,0.308513
lanciano_ddc_eco_ab,synth_cells,42000
lanciano_ddc_eco_ab,timed_endpoints,32891
lanciano_ddc_eco_ab,trigger_latency_margin_cycles,137
lanciano_ddc_eco_ab,wire_length_um,2.62982e+06
