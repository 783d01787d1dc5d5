# Clock trees from the clock muxes, then setup repair against the built trees

source flow/common.tcl
load_stage 8_detail_place 1 $timing_corners

set block [ord::get_db_block]
set_routing_layers -signal $place(signal_layers)

# scan_en tree
# Placement repair buffers scan_en into a tree. Every net of it must keep to the kit's fanout limit.
proc fanout_tree {net limit} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $limit} {
        fail "[get_full_name $net] of the scan_en tree drives [llength $loads] pins"
    }
    set levels 0
    foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            set levels [expr {max($levels, [fanout_tree $out $limit] + 1)}]
        }
    }
    return $levels
}
set scan_enable_levels [fanout_tree [get_nets -of_objects [get_ports scan_en]] $cts(cluster_size)]
puts "scan_en tree: $scan_enable_levels levels of buffers"

# Each clock mux goes to the median of its sinks, so that its tree starts in the middle of its domain
# and the port wire is buffered up to it.
set muxes [get_cells *_clk_mux.u_cell]
if {[llength $muxes] != 3} {
    fail "expected three clock muxes, found [llength $muxes]"
}
foreach mux $muxes {
    set clock_net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
        lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    [$block findInst [get_full_name $mux]] setLocation $x $y
}
detailed_placement

# trees
# Leaf cells and a slew aim of their own are set by the standard outline alone; without them the
# command is the one every other layout was released with.
set tree_options {}
if {[info exists cts(leaf_buffers)]} {
    lappend tree_options -sink_clustering_buffer $cts(leaf_buffers)
}
if {[info exists cts(max_slew)]} {
    lappend tree_options -max_slew $cts(max_slew)
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) \
    -distance_between_buffers $cts(buffer_distance) \
    -max_skew $cts(max_skew) \
    -buf_list $cts(buffers) -root_buf $cts(root_buffer) -no_inverters {*}$tree_options
report_cts

# Port budgets count from the trees' mean arrival once they stand, so the constraints are read again.
# Read again, a functional port's budget first replaces both clocks' (STA-9738), and the scan clock's is
# then added back.
set ::clock_tree_built 1
read_constraints {STA-9738}

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)
detailed_placement
check_placement

estimate_parasitics -placement
write_stage_figures 9_cts $timing_corners
save_stage 9_cts
