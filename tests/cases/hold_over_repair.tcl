# Bad input for the hold buffer check: hold repair far beyond any need

source flow/common.tcl
load_stage 8_detail_place
set_routing_layers -signal $place(signal_layers)
estimate_parasitics -placement
repair_timing -hold -hold_margin 1.5 -max_buffer_percent 100
detailed_placement
write_def $::env(HOLD_FAULT_DEF)
