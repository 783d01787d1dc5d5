# Fill, supplies and the final views

source flow/common.tcl
set ::clock_tree_built 1
load_stage 11_eco 1 $timing_corners

filler_placement $finish(fillers)
global_connect
check_supplies
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/final_placement_faults.txt} message]} {
    fail "illegal placement: $message"
}

# The spares stand as they were placed: gates and ties untouchable, every spare fixed.
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $spares(prefix)* $name]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "spare $name was unfixed"
    }
    if {![string match *_flop_* $name] && ![$inst isDoNotTouch]} {
        fail "spare $name lost its dont_touch"
    }
}

set share [write_hold_cells $build_dir/reports/12_finish_hold_cells.txt]
if {$share >= $hold(max_area_pct)} {
    fail [format "hold cells take %.2f%% of the standard-cell area" $share]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_stage_figures 12_finish $timing_corners

write_verilog $build_dir/12_finish.v
save_stage 12_finish
