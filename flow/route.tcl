# Global routing, antenna repair and detailed routing

source flow/common.tcl
set ::clock_tree_built 1
load_stage 10_hold 1 $timing_corners

set reports $build_dir/reports
file mkdir $reports

# global routing
set_routing_layers -signal $route(signal_layers) -clock $route(signal_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
write_stage_figures 11_global_route $timing_corners

# Repair only where the global routes lost what the placement had met.
if {[lindex [clock_slack [all_clocks] max] 0] < 0 || [lindex [clock_slack [all_clocks] min] 0] < 0} {
    repair_timing -setup_margin 0 -hold_margin $hold(margin)
    detailed_placement
    check_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# antennas
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
check_placement
global_connect

# detailed routing
detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $reports/route_drc.rpt
check_antennas -report_file $reports/antenna.rpt

# timing on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_stage_figures 11_route $timing_corners
save_stage 11_route
