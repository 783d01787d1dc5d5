# Butterwort-TR scan shift mode (scan_mode = 1, scan_en = 1)

set scan_period 40.0

# clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# test controls
# Held in shift, so every clock mux passes scan_clk and every flop takes its chain input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {servo_lock servo_defect}]

source /opt/signoff/sdc.tcl

# scan ports, south edge
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# The tester holds them still while the chains shift, and a budget on scan_clk keeps their registers timed.
set_input_delay {*}$outside -max 10.0 [get_ports {afe_data0[*] afe_data1[*] afe_valid dec_ready ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {afe_data0[*] afe_data1[*] afe_valid dec_ready ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {dec_word[*] dec_valid ring_out_valid ring_out_data[*] servo_lock servo_defect}]
set_output_delay {*}$outside -min 0.0 [get_ports {dec_word[*] dec_valid ring_out_valid ring_out_data[*] servo_lock servo_defect}]

# resets
# With the synchronizers bypassed the reset ports reach every flop of their domain directly. The tester
# releases them long before shifting starts, so half a scan period bounds them.
set_max_delay [expr {$scan_period / 2}] -ignore_clock_latency -from [get_ports {adc_rst_n dec_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {adc_rst_n dec_rst_n ring_rst_n}]
