# Trial global route of a placed arrangement: congestion by layer, over the whole core and at the spots
# that the outline's settings name, wire length and slack with the global routes' parasitics. It reads
# the placed database and saves nothing but its report and picture.

source flow/common.tcl
load_stage 8_detail_place

set reports $build_dir/reports
file mkdir $reports

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set_routing_layers -signal $route(signal_layers) -clock $route(signal_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is allowed here, so that the report shows where and how much.
with_output_to_variable router_log {
    global_route -congestion_report_file $reports/trial_congestion.rpt -allow_congestion -verbose
}
puts $router_log
if {![regexp {Total wirelength: (\d+) um} $router_log -> wire_length]} {
    fail "the global router gave no wire length"
}

set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set layers {Metal2 Metal3 Metal4 Metal5}

# usage of the gcells that overlap a box in dbu: per layer capacity, usage, overflowing gcells and worst use
proc box_usage {x0 y0 x1 y1} {
    global gcells grid_x grid_y layers tech
    set result {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set capacity 0
        set usage 0
        set over 0
        set overflow 0
        set worst 0.0
        set count 0
        for {set i 0} {$i < [llength $grid_x]} {incr i} {
            set gx0 [lindex $grid_x $i]
            set gx1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : $gx0 + 1}]
            if {$gx1 <= $x0 || $gx0 >= $x1} continue
            for {set j 0} {$j < [llength $grid_y]} {incr j} {
                set gy0 [lindex $grid_y $j]
                set gy1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : $gy0 + 1}]
                if {$gy1 <= $y0 || $gy0 >= $y1} continue
                set c [$gcells getCapacity $layer $i $j]
                set u [$gcells getUsage $layer $i $j]
                set capacity [expr {$capacity + $c}]
                set usage [expr {$usage + $u}]
                incr count
                if {$u > $c} {
                    incr over
                    set overflow [expr {$overflow + $u - $c}]
                }
                if {$c > 0} {
                    set worst [expr {max($worst, 100.0 * $u / $c)}]
                }
            }
        }
        lappend result $name $capacity $usage $over $overflow $worst $count
    }
    return $result
}

set out [open $reports/trial_route.txt w]
puts $out "# trial global route of outline $outline(name)"
set die [$block getDieArea]
puts $out [format "die %.2f x %.2f um, %.0f um2, aspect %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}] [expr {[$core dx] / double([$core dy])}]]

# the router's own table: resources and demand by layer, and overflow
set in_table 0
foreach line [split $router_log \n] {
    if {[string match "*Final congestion report*" $line]} {
        set in_table 1
        continue
    }
    if {$in_table && [regexp {^(Metal\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> name resource demand pct over_h over_v over_total]} {
        puts $out "router $name resource $resource demand $demand use ${pct}% overflow $over_h/$over_v/$over_total"
        if {$name eq "Total"} break
    }
}
# The gcells of the database, as the router left them: capacity after the layer adjustments, usage with
# the pins' and stripes' blockages.
puts $out "layer capacity usage use_pct overflow_gcells overflow"
set total_overflow 0
foreach {name capacity usage over overflow worst count} [box_usage [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    puts $out [format "%s %.0f %.0f %.2f %d %.0f" $name $capacity $usage [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $over $overflow]
    set total_overflow [expr {$total_overflow + $overflow}]
}
puts $out [format "overflow_total %.0f" $total_overflow]

# every gcell's use per layer, for the congestion picture
set dump [open $reports/trial_gcells.csv w]
puts $dump "x0_um,y0_um,x1_um,y1_um,[join [lmap name $layers { format %s_capacity,%s_usage $name $name }] ,]"
for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set gx0 [lindex $grid_x $i]
    set gx1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [$core xMax]}]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set gy0 [lindex $grid_y $j]
        set gy1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$core yMax]}]
        set values {}
        foreach name $layers {
            set layer [$tech findLayer $name]
            lappend values [format %.0f [$gcells getCapacity $layer $i $j]] [format %.0f [$gcells getUsage $layer $i $j]]
        }
        puts $dump [format "%.2f,%.2f,%.2f,%.2f,%s" [expr {$gx0 / double($dbu)}] [expr {$gy0 / double($dbu)}] \
            [expr {$gx1 / double($dbu)}] [expr {$gy1 / double($dbu)}] [join $values ,]]
    }
}
close $dump

# the spots: each layer's use, worst gcell and overflow
puts $out "spot layer use_pct worst_gcell_pct overflow_gcells overflow gcells"
foreach {spot box} [expr {[info exists trial(spots)] ? $trial(spots) : {}}] {
    lassign $box x0 y0 x1 y1
    set x0 [expr {[$core xMin] + round($x0 * $dbu)}]
    set y0 [expr {[$core yMin] + round($y0 * $dbu)}]
    set x1 [expr {[$core xMin] + round($x1 * $dbu)}]
    set y1 [expr {[$core yMin] + round($y1 * $dbu)}]
    foreach {name capacity usage over overflow worst count} [box_usage $x0 $y0 $x1 $y1] {
        puts $out [format "%s %s %.1f %.0f %d %.0f %d" $spot $name [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $worst $over $overflow $count]
    }
}

puts $out "wire_length_um $wire_length"
if {[regexp {Tightest area ([^\n]*)} $router_log -> tightest]} {
    puts $out "tightest $tightest"
}

estimate_parasitics -global_routing
foreach clock [all_clocks] {
    lassign [clock_slack $clock] worst total
    puts $out [format "%s_global_route_worst_slack_ns %.3f" [get_name $clock] $worst]
    puts $out [format "%s_global_route_tns_ns %.3f" [get_name $clock] $total]
}
report_checks -path_delay max -group_path_count 5 > $reports/trial_setup_paths.txt
close $out

