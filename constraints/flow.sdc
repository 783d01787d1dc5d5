# Butterwort-TR implementation constraints, both modes at once with scan_mode and scan_en left free,
# so that placement and repair see the functional and the shift paths together

# The six-macro layouts are closed at the 140 MHz speed grade, the faster of the two that they are signed
# off at. The two-macro layout is offered at 115 MHz alone, and its flow gives that period instead.
set speed_grade_adc_period [expr {[info exists ::env(LAYOUT_ADC_PERIOD)] ? $::env(LAYOUT_ADC_PERIOD) : 7.142}]
set test_controls_free 1
source [file join [file dirname [info script]] func.sdc]

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Behind each clock mux a register sees either its functional clock or scan_clk, never both at once.
set_clock_groups -logically_exclusive -group scan_clk -group {adc_clk dec_clk ring_clk}

# scan ports, south edge
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Scan data inputs only ever shift on scan_clk, so their paths under the functional clocks do not exist.
# Before the scan swap the netlist has no such pin, and nothing is excluded.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
    set_false_path -from [get_clocks {adc_clk dec_clk ring_clk}] -to $scan_data
}
