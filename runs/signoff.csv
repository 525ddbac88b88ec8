name,figure,value
lanciano_ddc,bench_adc_samples_per_clock,2
lanciano_ddc,bench_cycles,40592
lanciano_ddc,bench_decision_interval_cycles,128
lanciano_ddc,bench_fft_points,128
lanciano_ddc,bench_trigger_latency_cycles,167
lanciano_ddc,cell_area_um2,977236
lanciano_ddc,core_area_um2,4.20397e+06
lanciano_ddc,decision_interval_margin_cycles,0
lanciano_ddc,die_area_um2,4.32675e+06
lanciano_ddc,excepted_endpoints,3392
lanciano_ddc,exceptions,16
lanciano_ddc,hold_slack_ns,0.034344
lanciano_ddc,max_delays_ns,8.7
lanciano_ddc,period_ns,8.7
lanciano_ddc,power_mw,96.1425
lanciano_ddc,setup_slack_ns,0.418284
lanciano_ddc,synth_cells,41829
lanciano_ddc,timed_endpoints,32811
lanciano_ddc,trigger_latency_margin_cycles,137
lanciano_ddc,wire_length_um,2.60953e+06
lanciano_ddc_eco_a,bench_adc_samples_per_clock,2
lanciano_ddc_eco_a,bench_cycles,40592
lanciano_ddc_eco_a,bench_decision_interval_cycles,128
lanciano_ddc_eco_a,bench_fft_points,128
lanciano_ddc_eco_a,bench_trigger_latency_cycles,167
lanciano_ddc_eco_a,cell_area_um2,978818
lanciano_ddc_eco_a,core_area_um2,4.20397e+06
lanciano_ddc_eco_a,decision_interval_margin_cycles,0
lanciano_ddc_eco_a,die_area_um2,4.32675e+06
lanciano_ddc_eco_a,excepted_endpoints,3420
lanciano_ddc_eco_a,exceptions,16
lanciano_ddc_eco_a,hold_slack_ns,0.036025
lanciano_ddc_eco_a,max_delays_ns,8.7
lanciano_ddc_eco_a,period_ns,8.7
lanciano_ddc_eco_a,power_mw,96.2306
lanciano_ddc_eco_a,setup_slack_ns,0.42234
lanciano_ddc_eco_a,synth_cells,41881
lanciano_ddc_eco_a,timed_endpoints,32895
lanciano_ddc_eco_a,trigger_latency_margin_cycles,137
lanciano_ddc_eco_a,wire_length_um,2.62113e+06
lanciano_ddc_eco_ab,bench_adc_samples_per_clock,2
lanciano_ddc_eco_ab,bench_cycles,40592
lanciano_ddc_eco_ab,bench_dc_spur_dbfs,-157.4
lanciano_ddc_eco_ab,bench_dc_spur_truncated_dbfs,-96.4
lanciano_ddc_eco_ab,bench_decision_interval_cycles,128
lanciano_ddc_eco_ab,bench_fft_points,128
lanciano_ddc_eco_ab,bench_trigger_latency_cycles,167
lanciano_ddc_eco_ab,cell_area_um2,979901
lanciano_ddc_eco_ab,core_area_um2,4.20397e+06
lanciano_ddc_eco_ab,decision_interval_margin_cycles,0
lanciano_ddc_eco_ab,die_area_um2,4.32675e+06
lanciano_ddc_eco_ab,excepted_endpoints,3420
lanciano_ddc_eco_ab,exceptions,16
lanciano_ddc_eco_ab,hold_slack_ns,0.035896
lanciano_ddc_eco_ab,max_delays_ns,8.7
lanciano_ddc_eco_ab,period_ns,8.7
lanciano_ddc_eco_ab,power_mw,96.2742
lanciano_ddc_eco_ab,setup_slack_ns,0.491987
lanciano_ddc_eco_ab,synth_cells,42000
lanciano_ddc_eco_ab,timed_endpoints,32895
lanciano_ddc_eco_ab,trigger_latency_margin_cycles,137
lanciano_ddc_eco_ab,wire_length_um,2.62674e+06
