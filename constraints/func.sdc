# Butterwort-TR functional mode (scan_mode = 0, scan_en = 0)

# adc_clk runs at the specification's 115 MHz unless a speed grade's constraints set its period first.
set adc_period [expr {[info exists speed_grade_adc_period] ? $speed_grade_adc_period : 8.695}]
set dec_period 10.0
set ring_period 40.0

# Fail on a pattern that finds nothing, so that a renamed register can never drop an exception silently.
proc required_cells {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "no cell matches $pattern"
    }
    return $cells
}

proc required_pins {cells names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins -quiet -of_objects $cells -filter "name == $name"]
    }
    if {[llength $pins] == 0} {
        error "no pin $names on the cells given"
    }
    return $pins
}

# clocks
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
create_clock -name dec_clk -period $dec_period [get_ports dec_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {adc_clk dec_clk}]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {adc_clk dec_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# test controls, left free only by the implementation constraints
if {![info exists test_controls_free] || !$test_controls_free} {
    # Held functional, so the clock muxes pass the port clocks and every flop takes its functional data.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {servo_lock servo_defect}]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# AFE, west edge
set outside [at_mean_arrival adc_clk]
set_input_delay {*}$outside -max 3.5 [get_ports {afe_data0[*] afe_data1[*] afe_valid}]
set_input_delay {*}$outside -min 0.4 [get_ports {afe_data0[*] afe_data1[*] afe_valid}]

# servo status, north edge
set_output_delay {*}$outside -max 4.3 [get_ports {servo_lock servo_defect}]
set_output_delay {*}$outside -min 0.0 [get_ports {servo_lock servo_defect}]

# decoder, east edge
set outside [at_mean_arrival dec_clk]
set_output_delay {*}$outside -max 4.5 [get_ports {dec_word[*] dec_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {dec_word[*] dec_valid}]
set_input_delay {*}$outside -max 4.5 [get_ports dec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dec_ready]

# register ring, north edge
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 18.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 18.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# sample ring read
# Two cycles from the banks' outputs. A bank is read only at odd edges and its output holds until its next
# read, and the read side takes the word only at the next odd edge (ring unit testbench assertions).
# Hold stays checked against the launch edge.
set ring_banks [required_cells u_ring.u_bank*.u_sram]
set read_registers [required_cells {u_ring.u_read.bus_q* u_ring.u_read.second_q*}]
set_multicycle_path -setup 2 -from $ring_banks -to $read_registers
set_multicycle_path -hold 1 -from $ring_banks -to $read_registers

# clock domain crossings

# Synchronizer first stages. Those of the reset synchronizers take a constant, and a reset-state flag's
# own synchronizer takes the flag's capture flop from its own domain, so neither is a crossing.
set sync_first {}
set flag_captures {}
foreach cell [required_cells *stage1_q*] {
    set name [get_full_name $cell]
    if {[string match *rst_sync.stage1_q* $name]} {
        continue
    }
    if {[regexp {^(.*)\.u_sync\.stage1_q} $name -> owner]} {
        set capture [get_cells -quiet $owner.capture_q?_*]
        if {[llength $capture]} {
            lappend flag_captures {*}$capture
            continue
        }
    }
    lappend sync_first $cell
}
set sync_data [required_pins $sync_first D]

# Gray pointers, handshakes and flush requests enter another domain only here. One adc_clk period keeps
# the bits of a pointer within one write cycle of each other. Hold is not checked, because the clocks
# are unrelated.
# The hold exception names the functional clocks, so that the implementation constraints, in which
# scan_clk reaches the same flops, keep the hold check of the scan clock's paths.
set functional_clocks [get_clocks {adc_clk dec_clk ring_clk}]
set_max_delay $adc_period -ignore_clock_latency -to $sync_data
set_false_path -hold -from $functional_clocks -to $sync_data

# A reset-state flag is set asynchronously by a reset or request from another domain. Its release is
# synchronized behind it, so it is bounded like a synchronizer input.
set capture_control [required_pins [lsort -unique $flag_captures] {RESET_B SET_B SET}]
set_max_delay $adc_period -ignore_clock_latency -to $capture_control
set_false_path -hold -from $functional_clocks -to $capture_control

# Register ring handshakes. A station's buffer (ring_clk) holds a request's address and data from before
# the request is raised until after the acknowledge, and the unit reads them (adc_clk) only once the
# request has come through its synchronizer.
set station_buffers [required_cells u_regring.u_station*.buffer_*]
set_max_delay $adc_period -ignore_clock_latency -from $station_buffers -to [get_clocks adc_clk]
set_false_path -hold -from $station_buffers -to [get_clocks adc_clk]

# The port's result (adc_clk) is held likewise until the station (ring_clk) takes it after the
# synchronized acknowledge, and one ring_clk period bounds it.
set port_results [required_cells u_regring.u_port*.result_q*]
set station_results [required_cells u_regring.u_station*.result_q*]
set_max_delay $ring_period -ignore_clock_latency -from $port_results -to $station_results
set_false_path -hold -from [get_clocks adc_clk] -through [required_pins $port_results Q] -to $station_results

# Scan inputs where a chain changes domain. Functional mode holds scan_en low, so no flop samples its scan
# input, but the input's timing check stays, so a scan input fed from another domain is bounded like a
# crossing instead of being timed against an unrelated clock. Shift mode times every shift path.
foreach {domain others} {adc_clk {dec_clk ring_clk} dec_clk {adc_clk ring_clk} ring_clk {adc_clk dec_clk}} {
    set scan_inputs [get_pins -quiet -of_objects [all_registers -clock $domain] -filter "name == SCD"]
    if {[llength $scan_inputs] == 0} {
        continue
    }
    # one adc_clk period, like the other crossings; hold is not checked between unrelated clocks
    set_max_delay $adc_period -ignore_clock_latency -from [get_clocks $others] -to $scan_inputs
    set_false_path -hold -from [get_clocks $others] -to $scan_inputs
}

# resets

# The reset ports assert asynchronously and release through the reset synchronizers.
set_max_delay $adc_period -ignore_clock_latency -from [get_ports {adc_rst_n dec_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {adc_rst_n dec_rst_n ring_rst_n}]

# test ports, south edge
if {![info exists test_controls_free] || !$test_controls_free} {
    # Idle in functional mode. The chains begin and end on adc_clk flops, so the ports are timed on adc_clk.
    set outside [at_mean_arrival adc_clk]
    set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
}
