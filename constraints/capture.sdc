# Butterwort-TR scan capture (scan_mode = 1, scan_en = 0): for analysis only, not one of the two modes
# that the specification signs off. Every flop is clocked by scan_clk through its own domain's tree and
# takes its functional data, so the crossings between the functional domains become paths of one clock.

set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {servo_lock servo_defect}]

source /opt/signoff/sdc.tcl

# The tester holds every input still around the capture pulse, as in shift.
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] afe_data0[*] afe_data1[*] afe_valid dec_ready ring_in_valid ring_in_data[*]}]
set outputs [get_ports {scan_out[*] dec_word[*] dec_valid ring_out_valid ring_out_data[*] servo_lock servo_defect}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# With the synchronizers bypassed the reset ports reach every flop of their domain directly; the tester
# holds them inactive through capture.
set_false_path -from [get_ports {adc_rst_n dec_rst_n ring_rst_n}]
