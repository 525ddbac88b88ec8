# clk
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clk_acq
create_clock -name clk_acq -period 10.0 [get_ports clk_acq]
set_clock_uncertainty -setup 0.30 [get_clocks clk_acq]
set_clock_uncertainty -hold 0.30 [get_clocks clk_acq]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan controls
# Functional mode holds scan_en and scan_mode at 0, in the flow as in
# sign-off. The scan data paths (Q to the next SCD) stay timed here, and the
# flow repairs shift-mode hold in a pass of its own with the shift SDC.
# scan enable off in functional mode
set_case_analysis 0 [get_ports scan_en]
if {![info exists ::scan_controls_free]} {
  # reset synchronizers in use in functional mode
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # The flow leaves scan_mode free, so that the reset bypass is timed against
  # the same 8.70 ns bound as in shift mode, where no setup repair runs. No
  # path starts at it, because scan_mode is static in every mode.
  set_false_path -from [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_clk_acq [at_mean_arrival clk_acq]

# ADC samples
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$at_clk -max 3.10 $adc_inputs
set_input_delay {*}$at_clk -min 0.00 $adc_inputs

# cross-trigger
set_output_delay {*}$at_clk -max 4.35 [get_ports xtrig_out]
set_output_delay {*}$at_clk -min 0.00 [get_ports xtrig_out]

# acquisition link
set link_inputs [get_ports {seg_axis_tready pkt_axis_tdata[*] pkt_axis_tvalid pkt_axis_tlast}]
set link_outputs [get_ports {seg_axis_tdata[*] seg_axis_tvalid seg_axis_tlast pkt_axis_tready}]
set_input_delay {*}$at_clk_acq -max 4.50 $link_inputs
set_input_delay {*}$at_clk_acq -min 0.00 $link_inputs
set_output_delay {*}$at_clk_acq -max 4.50 $link_outputs
set_output_delay {*}$at_clk_acq -min 0.00 $link_outputs

# scan ports
# Chains 0 to 6 run on clk and chain 7 on clk_acq. The enable and the test
# mode reach both domains.
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$at_clk -max 3.48 [concat $scan_clk_inputs $scan_controls]
set_input_delay {*}$at_clk -min 0.00 [concat $scan_clk_inputs $scan_controls]
set_output_delay {*}$at_clk -max 3.48 $scan_clk_outputs
set_output_delay {*}$at_clk -min 0.00 $scan_clk_outputs
set_input_delay {*}$at_clk_acq -max 4.00 [get_ports {scan_in[7]}]
set_input_delay {*}$at_clk_acq -min 0.00 [get_ports {scan_in[7]}]
set_input_delay {*}$at_clk_acq -max 4.00 -add_delay $scan_controls
set_input_delay {*}$at_clk_acq -min 0.00 -add_delay $scan_controls
set_output_delay {*}$at_clk_acq -max 4.00 [get_ports {scan_out[7]}]
set_output_delay {*}$at_clk_acq -min 0.00 [get_ports {scan_out[7]}]

# resets
# rst_n and rst_acq_n are asserted asynchronously and released through reset
# synchronizers, so they are bounded to one clk period and not held.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports {rst_n rst_acq_n}]
# asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n rst_acq_n}]

# clock domain crossings
# The packet and segment FIFOs pass Gray pointers through four-flop
# synchronizers, and each side gets a copy of the other domain's reset through
# a 2-flop synchronizer. One clk period bounds the skew between pointer bits.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_acq]
# the same bound from clk_acq to clk
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_acq]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk]
