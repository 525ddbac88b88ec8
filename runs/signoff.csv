name,figure,value
lanciano_ddc,bench_adc_samples_per_clock,2
lanciano_ddc,bench_cycles,40592
lanciano_ddc,bench_decision_interval_cycles,128
lanciano_ddc,bench_fft_points,128
lanciano_ddc,bench_trigger_latency_cycles,167
lanciano_ddc,cell_area_um2,974794
lanciano_ddc,core_area_um2,4.20397e+06
lanciano_ddc,decision_interval_margin_cycles,0
lanciano_ddc,die_area_um2,4.32675e+06
lanciano_ddc,excepted_endpoints,3446
lanciano_ddc,exceptions,16
lanciano_ddc,hold_slack_ns,0.039255
lanciano_ddc,max_delays_ns,8.7
lanciano_ddc,period_ns,8.7
lanciano_ddc,power_mw,96.3322
lanciano_ddc,setup_slack_ns,0.631416
lanciano_ddc,synth_cells,41980
lanciano_ddc,timed_endpoints,33039
lanciano_ddc,trigger_latency_margin_cycles,137
lanciano_ddc,wire_length_um,2.59791e+06
lanciano_ddc_eco_a,bench_adc_samples_per_clock,2
lanciano_ddc_eco_a,bench_cycles,40592
lanciano_ddc_eco_a,bench_decision_interval_cycles,128
lanciano_ddc_eco_a,bench_fft_points,128
lanciano_ddc_eco_a,bench_trigger_latency_cycles,167
lanciano_ddc_eco_a,cell_area_um2,976341
lanciano_ddc_eco_a,core_area_um2,4.20397e+06
lanciano_ddc_eco_a,decision_interval_margin_cycles,0
lanciano_ddc_eco_a,die_area_um2,4.32675e+06
lanciano_ddc_eco_a,excepted_endpoints,3474
lanciano_ddc_eco_a,exceptions,16
lanciano_ddc_eco_a,hold_slack_ns,0.04366
lanciano_ddc_eco_a,max_delays_ns,8.7
lanciano_ddc_eco_a,period_ns,8.7
lanciano_ddc_eco_a,power_mw,96.4506
lanciano_ddc_eco_a,setup_slack_ns,0.621915
lanciano_ddc_eco_a,synth_cells,41777
lanciano_ddc_eco_a,timed_endpoints,33123
lanciano_ddc_eco_a,trigger_latency_margin_cycles,137
lanciano_ddc_eco_a,wire_length_um,2.60849e+06
lanciano_ddc_eco_ab,bench_adc_samples_per_clock,2
lanciano_ddc_eco_ab,bench_cycles,40592
lanciano_ddc_eco_ab,bench_dc_spur_dbfs,-157.4
lanciano_ddc_eco_ab,bench_dc_spur_truncated_dbfs,-96.4
lanciano_ddc_eco_ab,bench_decision_interval_cycles,128
lanciano_ddc_eco_ab,bench_fft_points,128
lanciano_ddc_eco_ab,bench_trigger_latency_cycles,167
lanciano_ddc_eco_ab,cell_area_um2,977528
lanciano_ddc_eco_ab,core_area_um2,4.20397e+06
lanciano_ddc_eco_ab,decision_interval_margin_cycles,0
lanciano_ddc_eco_ab,die_area_um2,4.32675e+06
lanciano_ddc_eco_ab,excepted_endpoints,3474
lanciano_ddc_eco_ab,exceptions,16
lanciano_ddc_eco_ab,hold_slack_ns,0.047356
lanciano_ddc_eco_ab,max_delays_ns,8.7
lanciano_ddc_eco_ab,period_ns,8.7
lanciano_ddc_eco_ab,power_mw,96.4881
lanciano_ddc_eco_ab,setup_slack_ns,0.592029
lanciano_ddc_eco_ab,synth_cells,41913
lanciano_ddc_eco_ab,timed_endpoints,33123
lanciano_ddc_eco_ab,trigger_latency_margin_cycles,137
lanciano_ddc_eco_ab,wire_length_um,2.615e+06
