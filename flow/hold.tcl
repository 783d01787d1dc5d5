# Hold repair at both corners, and the hold cells by the place they serve

source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_cts 1 $timing_corners

set_routing_layers -signal $place(signal_layers)
estimate_parasitics -placement

# Delay cells were kept out of synthesis and serve hold alone.
repair_timing -hold -hold_margin $hold(margin) -max_buffer_percent $hold(max_area_pct)
detailed_placement
check_placement

# Hold cells take their share of the standard-cell area by class.
set share [write_hold_cells $build_dir/reports/10_hold_cells.txt]
if {$share >= $hold(max_area_pct)} {
    fail [format "hold cells take %.2f%% of the standard-cell area" $share]
}

estimate_parasitics -placement
write_stage_figures 10_hold $timing_corners
save_stage 10_hold
