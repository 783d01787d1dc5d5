# Butterwort-TR layout constraints: the implementation constraints of both modes, and the functional
# ports' budgets on scan_clk, which shift mode gives them too, so that hold repair sees those paths.
# Synthesis reads the implementation constraints alone.

source [file join [file dirname [info script]] flow.sdc]

set outside [at_mean_arrival scan_clk]
set functional_inputs [get_ports {afe_data0[*] afe_data1[*] afe_valid dec_ready ring_in_valid ring_in_data[*]}]
set functional_outputs [get_ports {dec_word[*] dec_valid ring_out_valid ring_out_data[*] servo_lock servo_defect}]
set_input_delay {*}$outside -max 10.0 -add_delay $functional_inputs
set_input_delay {*}$outside -min 0.0 -add_delay $functional_inputs
set_output_delay {*}$outside -max 10.0 -add_delay $functional_outputs
set_output_delay {*}$outside -min 0.0 -add_delay $functional_outputs
