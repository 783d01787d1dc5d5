# Global placement of the scan netlist

source flow/common.tcl
load_stage 5_scan_swap

set_routing_layers -signal $place(signal_layers)

# The netlist stays as synthesized here, so that utilization is measured on it.
global_placement -timing_driven -density $place(density) -keep_resize_below_overflow 0

save_stage 6_global_place
