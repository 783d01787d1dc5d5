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

# congestion at the spare clusters
# A later metal fix must reach the spares' pins. A cluster is moved (spares(moves)) where a gcell under it
# has every signal layer used up, or half its gcells have one layer used up.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set cluster_boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^$spares(prefix)(\[^_\]+)_" [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $cluster_boxes $cluster]} {
        lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
        dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc gcell_span {edges low high} {
    set first -1
    set last -1
    for {set i 0} {$i < [llength $edges]} {incr i} {
        set start [lindex $edges $i]
        set end [expr {$i + 1 < [llength $edges] ? [lindex $edges [expr {$i + 1}]] : $start + 1e9}]
        if {$start < $high && $end > $low} {
            if {$first < 0} {
                set first $i
            }
            set last $i
        }
    }
    list $first $last
}

set layers {Metal2 Metal3 Metal4 Metal5}
set congestion [open $reports/spare_congestion.txt w]
puts $congestion "cluster gcells [join [lmap name $layers { format %s_free $name }]] [join [lmap name $layers { format %s_full $name }]] gcells_full worst_use_pct"
set crowded {}
dict for {cluster box} $cluster_boxes {
    lassign $box x0 y0 x1 y1
    lassign [gcell_span $grid_x $x0 $x1] i0 i1
    lassign [gcell_span $grid_y $y0 $y1] j0 j1
    set least [dict create]
    set full_cells [dict create]
    set gcells_full 0
    set worst_use 0.0
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            set layers_full 0
            foreach name $layers {
                set layer [$tech findLayer $name]
                set capacity [$gcells getCapacity $layer $i $j]
                set usage [$gcells getUsage $layer $i $j]
                set free [expr {$capacity - $usage}]
                if {![dict exists $least $name] || $free < [dict get $least $name]} {
                    dict set least $name $free
                }
                if {$free <= 0} {
                    dict incr full_cells $name
                    incr layers_full
                }
                if {$capacity > 0} {
                    set worst_use [expr {max($worst_use, 100.0 * $usage / $capacity)}]
                }
            }
            if {$layers_full == [llength $layers]} {
                incr gcells_full
            }
        }
    }
    set free_list [lmap name $layers { format %.0f [dict get $least $name] }]
    set full_list [lmap name $layers { expr {[dict exists $full_cells $name] ? [dict get $full_cells $name] : 0} }]
    puts $congestion [format "%s %d %s %s %d %.0f" $cluster [expr {($i1 - $i0 + 1) * ($j1 - $j0 + 1)}] \
        [join $free_list] [join $full_list] $gcells_full $worst_use]
    set gcell_count [expr {($i1 - $i0 + 1) * ($j1 - $j0 + 1)}]
    if {$gcells_full || 2 * [tcl::mathfunc::max {*}$full_list] >= $gcell_count} {
        lappend crowded $cluster
    }
}
close $congestion
if {[llength $crowded]} {
    fail "spare clusters without spare routing capacity: $crowded"
}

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
