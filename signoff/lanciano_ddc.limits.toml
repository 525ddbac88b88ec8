kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.7
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_acq"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.30, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["xtrig_*"]
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["seg_axis_*", "pkt_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_adc_samples_per_clock"
min = 2.0

[[goal]]
figure = "decision_interval_margin_cycles"
value = "bench_fft_points - bench_decision_interval_cycles"
min = 0

[[goal]]
figure = "trigger_latency_margin_cycles"
value = "2 * bench_fft_points + 48 - bench_trigger_latency_cycles"
min = 0

[[goal]]
figure = "die_area_um2"
min = 4320000
max = 4330000

[[goal]]
figure = "power_mw"
max = 100.0
