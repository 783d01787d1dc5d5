# Spare cell clusters, placed fixed after global placement

source flow/common.tcl
load_stage 6_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($floorplan(site_width) * $dbu)}]
set row_height [expr {round($floorplan(row_height) * $dbu)}]
set width [expr {round($spares(width) * $dbu)}]
set height [expr {$spares(rows) * $row_height}]
set reach [expr {$spares(reach) * $dbu}]

proc um {value} {
    global dbu
    format %.2f [expr {$value / double($dbu)}]
}

# rows by height, each a list of spans
set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# SRAM pin edges
# Each macro's signal pins lie along one edge. The rows in front of it, out to the keep-out, hold the
# macro-pin hold cells and take no cluster.
set pin_edges {}
set keepout [expr {round($spares(pin_keepout) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend xs [$pin xMin] [$pin xMax]
        lappend ys [$pin yMin] [$pin yMax]
    }
    set pin_x0 [tcl::mathfunc::min {*}$xs]
    set pin_x1 [tcl::mathfunc::max {*}$xs]
    if {[tcl::mathfunc::min {*}$ys] - [$box yMin] < [$box yMax] - [tcl::mathfunc::max {*}$ys]} {
        lappend pin_edges [list [$inst getName] $pin_x0 $pin_x1 [$box yMin] [expr {[$box yMin] - $keepout}]]
    } else {
        lappend pin_edges [list [$inst getName] $pin_x0 $pin_x1 [$box yMax] [expr {[$box yMax] + $keepout}]]
    }
}

# Start positions (lower left) of a footprint whose rows begin at y: spans common to every row, less the
# pin keep-outs.
proc footprint_spans {y} {
    global spans row_height width height pin_edges spares
    set allowed {}
    for {set row 0} {$row < $spares(rows)} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        if {![dict exists $spans $row_y]} {
            return {}
        }
        set next {}
        foreach span [dict get $spans $row_y] {
            lassign $span x0 x1
            set x1 [expr {$x1 - $width}]
            if {$x1 < $x0} continue
            if {$row == 0} {
                lappend next [list $x0 $x1]
                continue
            }
            foreach old $allowed {
                lassign $old a0 a1
                set low [expr {max($a0, $x0)}]
                set high [expr {min($a1, $x1)}]
                if {$low <= $high} {
                    lappend next [list $low $high]
                }
            }
        }
        set allowed $next
    }
    foreach edge $pin_edges {
        lassign $edge name pin_x0 pin_x1 edge_y band_y
        set band_low [expr {min($edge_y, $band_y)}]
        set band_high [expr {max($edge_y, $band_y)}]
        if {$y >= $band_high || $y + $height <= $band_low} continue
        set next {}
        foreach span $allowed {
            lassign $span x0 x1
            if {$x0 < $pin_x0 - $width} {
                lappend next [list $x0 [expr {min($x1, $pin_x0 - $width)}]]
            }
            if {$x1 > $pin_x1} {
                lappend next [list [expr {max($x0, $pin_x1)}] $x1]
            }
        }
        set allowed $next
    }
    return $allowed
}

# the grid
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set pitch_x [expr {round($spares(pitch_x) * $dbu)}]
set pitch_y [expr {round($spares(pitch_y) * $dbu)}]
set points {}
set grid_row 0
for {set y [expr {$core_y0 + round($spares(origin_y) * $dbu)}]} {$y < [$core yMax] + $pitch_y / 2} {incr y $pitch_y} {
    set x [expr {$core_x0 + round($spares(origin_x) * $dbu) + ($grid_row % 2) * $pitch_x / 2}]
    while {$x - $pitch_x >= $core_x0 - $pitch_x / 2} {
        incr x -$pitch_x
    }
    set grid_column 0
    for {} {$x < [$core xMax] + $pitch_x / 2} {incr x $pitch_x} {
        lappend points [format "r%dc%d" $grid_row $grid_column] $x $y
        incr grid_column
    }
    incr grid_row
}

# Each grid point takes the legal footprint nearest to it within its own cell of the grid, and is left
# empty where a macro fills that cell.
set clusters {}
foreach {name x y} $points {
    if {[dict exists $spares(moves) $name]} {
        lassign [dict get $spares(moves) $name] dx dy
        set x [expr {$x + round($dx * $dbu)}]
        set y [expr {$y + round($dy * $dbu)}]
    }
    set best {}
    set y_first [expr {$core_y0 + int(ceil(($y - $pitch_y / 2 - $core_y0) / double($row_height))) * $row_height}]
    for {set row_y $y_first} {$row_y + $height / 2 <= $y + $pitch_y / 2} {incr row_y $row_height} {
        if {$row_y + $height / 2 < $y - $pitch_y / 2} continue
        foreach span [footprint_spans $row_y] {
            lassign $span x0 x1
            set want [expr {$x - $width / 2}]
            set want [expr {max($x0, min($x1, $want))}]
            set want [expr {$core_x0 + int(floor(($want - $core_x0) / double($site))) * $site}]
            if {$want < $x0} {
                incr want $site
            }
            if {$want > $x1} continue
            set centre_x [expr {$want + $width / 2}]
            set centre_y [expr {$row_y + $height / 2}]
            if {abs($centre_x - $x) > $pitch_x / 2} continue
            set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $want $row_y]
            }
        }
    }
    if {$best ne ""} {
        lappend clusters $name [lrange $best 1 2]
    }
}
if {[dict size $clusters] == 0} {
    fail "no grid point has room for a spare cluster"
}

# coverage
# Every site must lie within reach of a cluster's centre. Sampled every five sites along each row.
set worst 0
set worst_at {}
dict for {row_y row_spans} $spans {
    foreach span $row_spans {
        lassign $span x0 x1
        for {set x $x0} {$x <= $x1} {incr x [expr {5 * $site}]} {
            set nearest 1e30
            dict for {name spot} $clusters {
                lassign $spot cx cy
                set distance [expr {abs($x - $cx - $width / 2) + abs($row_y - $cy - $height / 2)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [list $x $row_y]
            }
        }
    }
}
puts [format "spares: %d clusters, farthest site %s um from a cluster at (%s, %s)" [dict size $clusters] \
    [um $worst] [um [lindex $worst_at 0]] [um [lindex $worst_at 1]]]
if {$worst > $reach} {
    fail [format "a site lies %s um from the nearest spare cluster, over %s" [um $worst] $spares(reach)]
}

# domains of the placed flops, and each domain's clock root and synchronized reset
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    set domain [lsearch -inline -all -not -exact $clocks scan_clk]
    lassign [$inst getLocation] x y
    dict lappend domain_flops $domain [list $x $y]
}

foreach domain {adc dec ring} {
    set mux [$block findInst u_${domain}_clk_mux.u_cell]
    if {$mux eq "NULL"} {
        fail "no clock mux for ${domain}_clk"
    }
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock_net(${domain}_clk) [$iterm getNet]
        }
    }

    # The scan bypass after the synchronizer drives the domain's resets.
    set synchronized [$block findNet u_${domain}_rst_sync.stage2_q]
    if {$synchronized eq "NULL"} {
        fail "no reset synchronizer for ${domain}_clk"
    }
    set most 0
    foreach load [$synchronized getITerms] {
        if {![$load isInputSignal]} continue
        foreach iterm [[$load getInst] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set resets 0
            foreach pin [[$iterm getNet] getITerms] {
                if {[[$pin getMTerm] getName] eq "RESET_B"} {
                    incr resets
                }
            }
            if {$resets > $most} {
                set most $resets
                set reset_net(${domain}_clk) [$iterm getNet]
            }
        }
    }
    if {$most == 0} {
        fail "no synchronized reset for ${domain}_clk"
    }
}

# places that ask for more adc_clk flops
proc centroid {kind pattern} {
    set xs {}
    set ys {}
    set block [ord::get_db_block]
    if {$kind eq "ports"} {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    } else {
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        fail "no $kind match $pattern"
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc nearest_cluster {x y} {
    global clusters width height
    set best {}
    dict for {name spot} $clusters {
        lassign $spot cx cy
        set distance [expr {abs($x - $cx - $width / 2) + abs($y - $cy - $height / 2)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    lindex $best 0
}

set extra_adc [dict create]
foreach {kind pattern} $spares(extra_adc) {
    set cluster [nearest_cluster {*}[centroid $kind $pattern]]
    dict incr extra_adc $cluster
    puts "spares: one more adc_clk flop at $cluster for the $kind $pattern"
}

# contents of each cluster
set gate_masters {}
foreach {role master} $spares(gates) {
    lappend gate_masters $role $master
}
set delay_master [dict get $spares(gates) delay0]
set contents [dict create]
dict for {name spot} $clusters {
    lassign $spot x y
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + $height / 2}]
    set cells $gate_masters

    # delay cells at the SRAM pin edges
    set at_pins 0
    foreach edge $pin_edges {
        lassign $edge macro pin_x0 pin_x1 edge_y
        set distance [expr {max(0, $pin_x0 - $centre_x, $centre_x - $pin_x1) + abs($centre_y - $edge_y)}]
        if {$distance <= $spares(pin_edge_reach) * $dbu} {
            set at_pins 1
        }
    }
    if {$at_pins} {
        for {set i 0} {$i < $spares(pin_edge_delays)} {incr i} {
            lappend cells delay[expr {$i + 2}] $delay_master
        }
    }
    for {set i 0} {$i < $spares(diodes)} {incr i} {
        lappend cells diode$i $spares(diode)
    }

    # flops: adc_clk everywhere, another domain where its flops gather
    set flops {}
    set adc [expr {$spares(adc_flops) + ([dict exists $extra_adc $name] ? [dict get $extra_adc $name] : 0)}]
    for {set i 0} {$i < $adc} {incr i} {
        lappend flops adc_clk
    }
    set other {}
    set other_count 0
    foreach domain {dec_clk ring_clk} {
        set count 0
        foreach spot [dict get $domain_flops $domain] {
            lassign $spot fx fy
            if {abs($fx - $centre_x) + abs($fy - $centre_y) <= $reach} {
                incr count
            }
        }
        if {$count >= $spares(domain_flops) && $count > $other_count} {
            set other $domain
            set other_count $count
        }
    }
    if {$other ne ""} {
        lappend flops $other
    }
    set index 0
    foreach domain $flops {
        lappend cells flop_[string map {_clk ""} $domain]$index $spares(flop)
        incr index
    }

    # tie cells: one free pair, and enough more for every tied pin
    set tied 0
    foreach {role master} $cells {
        if {[string match diode* $role]} continue
        if {[string match flop* $role]} {
            incr tied
            continue
        }
        foreach mterm [[$db findMaster $master] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr tied
            }
        }
    }
    set ties [expr {($tied + $spares(tie_loads) - 1) / $spares(tie_loads)}]
    lappend cells tielo_free $spares(tie_low) tiehi_free $spares(tie_high)
    for {set i 0} {$i < $ties} {incr i} {
        lappend cells tielo$i $spares(tie_low)
    }
    dict set contents $name [list $cells $flops $ties]
}

# Packs cells into the footprint's rows, widest first, and returns name x y orientation for each.
proc pack {name x y cells} {
    global block db width row_height spares dbu
    set sized {}
    foreach {role master} $cells {
        lappend sized [list $role $master [[$db findMaster $master] getWidth]]
    }
    set used [lrepeat $spares(rows) 0]
    set placed {}
    foreach cell [lsort -integer -decreasing -index 2 $sized] {
        lassign $cell role master cell_width
        set done 0
        for {set row 0} {$row < $spares(rows)} {incr row} {
            if {[lindex $used $row] + $cell_width <= $width} {
                set row_y [expr {$y + $row * $row_height}]
                lappend placed [list $role $master [expr {$x + [lindex $used $row]}] $row_y]
                lset used $row [expr {[lindex $used $row] + $cell_width}]
                set done 1
                break
            }
        }
        if {!$done} {
            fail "spare cluster $name does not fit $spares(rows) rows of $spares(width) um"
        }
    }
    return $placed
}

proc row_orientation {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    fail "no row at [um $y]"
}

# cells, nets and placement
set scan_enable [[$block findBTerm scan_en] getNet]
set untouchable {}
file mkdir $build_dir/reports
set report [open $build_dir/reports/spares.txt w]
puts $report "cluster x_um y_um cells area_um2 flops ties"
set spare_cells 0
set spare_area 0.0
dict for {name spot} $clusters {
    lassign $spot x y
    lassign [dict get $contents $name] cells flops ties
    set prefix $spares(prefix)${name}_
    set low_nets {}
    for {set i 0} {$i < $ties} {incr i} {
        lappend low_nets [odb::dbNet_create $block ${prefix}low$i]
    }
    set tied 0
    set area 0.0
    foreach cell [pack $name $x $y $cells] {
        lassign $cell role master cell_x cell_y
        set master_db [$db findMaster $master]
        set inst [odb::dbInst_create $block $master_db $prefix$role]
        $inst setOrient [row_orientation $cell_y]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        set area [expr {$area + [$master_db getWidth] * double([$master_db getHeight]) / $dbu / $dbu}]

        if {[string match flop* $role]} {
            set domain [lindex $flops [string range $role end end]]
            [$inst findITerm CLK] connect $clock_net($domain)
            [$inst findITerm RESET_B] connect $reset_net($domain)
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm D] connect [lindex $low_nets [expr {$tied / $spares(tie_loads)}]]
            incr tied
            continue
        }
        if {[string match tielo* $role] && $role ne "tielo_free"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect [lindex $low_nets [string range $role 5 end]]
                }
            }
        } elseif {![string match tie* $role] && ![string match diode* $role]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                    $iterm connect [lindex $low_nets [expr {$tied / $spares(tie_loads)}]]
                    incr tied
                }
            }
        }
        lappend untouchable [$inst getName]
    }
    foreach net $low_nets {
        lappend untouchable [$net getName]
    }
    puts $report [format "%s %s %s %d %.1f %s %d" $name [um $x] [um $y] [expr {[llength $cells] / 2}] $area \
        [join $flops ,] $ties]
    incr spare_cells [expr {[llength $cells] / 2}]
    set spare_area [expr {$spare_area + $area}]
}
close $report
global_connect

# Gates and ties keep their pins from here on. The flops stay free for the clock trees and the scan
# stitch, which stop on a flop that may not be touched.
set_dont_touch $untouchable

set flop_total 0
dict for {name content} $contents {
    incr flop_total [llength [lindex $content 1]]
}
puts [format "spares: %d cells, %.1f um2, %d flops" $spare_cells $spare_area $flop_total]

save_stage 6_spares
