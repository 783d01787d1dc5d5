# Floorplan and scan check of the placed design

set settings [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/settings.tcl"}]
source $settings
set def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/8_detail_place.def"}]
set scan_def $build_dir/7_scan_stitch.def

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set site $floorplan(site_width)
set row $floorplan(row_height)

# outline
verdict [expr {abs($core_width - $outline(core_width)) < 0.01 && abs($core_height - $outline(core_height)) < 0.01}] \
    [format "core %.2f x %.2f um, outline file %.2f x %.2f um" $core_width $core_height $outline(core_width) $outline(core_height)]
verdict [expr {abs($core_width / $core_height - $floorplan(aspect)) < $floorplan(aspect_tolerance)}] \
    [format "core aspect %.3f, long side east-west, outline %s: %.2f within %.2f" [expr {$core_width / $core_height}] \
        $outline(name) $floorplan(aspect) $floorplan(aspect_tolerance)]
puts [format "      die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# Utilization counts the placed scan netlist before clock tree and repair, which the stitch stage wrote.
set cell_area 0.0
set macro_area 0.0
set source [open $scan_def]
set in_components 0
while {[gets $source line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            verdict 0 "$scan_def holds $name, which no LEF gives"
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
close $source
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $floorplan(utilization)) <= $floorplan(utilization_tolerance)}] \
    [format "utilization %.2f%% before repair, outline %s: %.1f%% within %.1f points" [expr {100 * $utilization}] \
        $outline(name) [expr {100 * $floorplan(utilization)}] [expr {100 * $floorplan(utilization_tolerance)}]]

# A register that the settings keep out of scan is a plain flop; every other flop or latch is a scan flop.
# Flops and latches are told by their masters' names, since the LEFs alone do not mark them sequential.
proc plain_register {name} {
    global scan
    foreach register $scan(plain_flops) {
        if {$name eq $register || [string match "$register\\\$*" $name] || [string match "$register\\\[*" $name]} {
            return $register
        }
    }
    return ""
}

set macro_list {}
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_list $inst
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
        if {[plain_register [$inst getName]] ne ""} {
            verdict 0 "[$inst getName] is a scan flop, but the settings keep it out of scan"
        }
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(df|dl[hl])} [$master getName]]} {
        set register [plain_register [$inst getName]]
        if {$register eq ""} {
            verdict 0 "[$inst getName] is a [$master getName], not a scan flop"
        } else {
            dict lappend plain $register [$inst getName]
        }
    }
}
foreach register $scan(plain_flops) {
    verdict [dict exists $plain $register] "register $register kept out of scan as a plain flop\
        [expr {[dict exists $plain $register] ? "([dict get $plain $register])" : "is not in the layout"}]"
}

# macros
# Roles come from the outline's placement: ring0, ring1 and so on for the ring master's instances in name
# order, fifo0 and on for the FIFO master's.
set ring_banks {}
set fifo_banks {}
foreach inst $macro_list {
    set name [[$inst getMaster] getName]
    if {$name eq $ring_master} {
        lappend ring_banks $inst
    } elseif {$name eq $fifo_master} {
        lappend fifo_banks $inst
    } else {
        verdict 0 "macro [$inst getName] is a $name, which the plan does not hold"
    }
}
set wanted [dict create ring 0 fifo 0]
foreach {role x y orient} $macros(placement) {
    if {[regexp {^(ring|fifo)\d+$} $role -> kind]} {
        dict incr wanted $kind
    } else {
        verdict 0 "the outline's macro placement names $role, which is no ring or FIFO macro"
    }
}
verdict [expr {[llength $ring_banks] == [dict get $wanted ring] && [llength $fifo_banks] == [dict get $wanted fifo]}] \
    "[llength $ring_banks] ring macros ($ring_master) and [llength $fifo_banks] FIFO macros ($fifo_master),\
    outline $outline(name): [dict get $wanted ring] and [dict get $wanted fifo]"

# Each bank where the outline's settings place it, flipped but never turned, its pin edge facing a
# channel free of macros.
set ring_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ring_banks]
set fifo_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifo_banks]
set roles [dict create]
foreach {kind banks} [list ring $ring_banks fifo $fifo_banks] {
    set index 0
    foreach inst $banks {
        dict set roles $kind$index $inst
        incr index
    }
}
foreach {role x y orient} $macros(placement) {
    if {![dict exists $roles $role] || [dict get $roles $role] eq ""} {
        verdict 0 "bank $role of the outline's settings is not in the layout"
        continue
    }
    set inst [dict get $roles $role]
    set box [$inst getBBox]
    set at_x [expr {[um [$box xMin]] - $core_llx}]
    set at_y [expr {[um [$box yMin]] - $core_lly}]
    verdict [expr {abs($at_x - $x) < 0.01 && abs($at_y - $y) < 0.01 && [$inst getOrient] eq $orient}] \
        [format "bank %s (%s) at (%.2f, %.2f) um %s, outline %s: (%.2f, %.2f) um %s" $role [$inst getName] \
            $at_x $at_y [$inst getOrient] $outline(name) $x $y $orient]
}
foreach inst $macro_list {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        verdict 0 "macro [$inst getName] is turned ($orient): its upright Metal4 supply pins would run along the Metal5 stripes"
        continue
    }
    # The banks' pins lie on the south edge of the master, so on the north edge when flipped about x.
    set box [$inst getBBox]
    set depth [expr {round($macros(pin_channel) * $dbu)}]
    if {$orient in {R0 MY}} {
        set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        set facing south
    } else {
        set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        set facing north
    }
    lassign $front fx0 fy0 fx1 fy1
    set blocked {}
    if {$fy0 < [$core yMin] || $fy1 > [$core yMax]} {
        lappend blocked "the core's edge"
    }
    foreach other $macro_list {
        if {$other eq $inst} continue
        set ob [$other getBBox]
        if {[$ob xMax] > $fx0 && [$ob xMin] < $fx1 && [$ob yMax] > $fy0 && [$ob yMin] < $fy1} {
            lappend blocked [$other getName]
        }
    }
    verdict [expr {![llength $blocked]}] [format "macro %s %s, pins facing %s onto %.0f um free of macros%s" \
        [$inst getName] $orient $facing $macros(pin_channel) [expr {[llength $blocked] ? ": blocked by [join $blocked {, }]" : ""}]]
}

# channels between macros, and the keep-out around them
set narrowest 1e9
foreach inst $macro_list {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        verdict 0 "macro [$inst getName] lies outside the core"
    }
    foreach other $macro_list {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set gap [um [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax], \
                                [$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]]
        set narrowest [expr {min($narrowest, $gap)}]
    }
}
verdict [expr {$narrowest >= $macros(channel)}] \
    [format "narrowest channel between macros %.2f um, plan at least %.1f um" $narrowest $macros(channel)]

set halo [expr {round($macros(row_halo) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macro_list {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells within the $macros(row_halo) um keep-out of a macro"

# pins by interface
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]]
    }
    return {}
}

proc edge_of {x y} {
    global die_width die_height
    set distances [list [list left $x] [list right [expr {$die_width - $x}]] [list bottom $y] [list top [expr {$die_height - $y}]]]
    lindex [lsort -real -index 1 $distances] 0 0
}

lassign $pins(decoder_span) channel_low channel_high
set ring_west [um [tcl::mathfunc::min {*}[lmap inst $ring_banks { [$inst getBBox] xMin }]]]

set misplaced {}
set signal_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set spot [pin_place $name]
    if {![llength $spot]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    lassign $spot x y layer
    lappend signal_layers $layer
    set edge [edge_of $x $y]
    switch -glob -- $name {
        afe_* - adc_* { set ok [expr {$edge eq "left"}] }
        dec_* { set ok [expr {$edge eq "right" && $y > $channel_low && $y < $channel_high}] }
        ring_* { set ok [expr {$edge eq "top" && $x > $die_width / 2}] }
        servo_* { set ok [expr {$edge eq "top" && $x < $ring_west}] }
        scan_* { set ok [expr {$edge eq "bottom"}] }
        default { set ok 0 }
    }
    if {!$ok} {
        lappend misplaced "$name ($edge [format %.0f,%.0f $x $y])"
    }
}
verdict [expr {![llength $misplaced]}] "pins by interface: AFE west, decoder east at the FIFO read side,\
    ring north east half, servo north west end, test south[expr {[llength $misplaced] ? ": $misplaced" : ""}]"
lassign [pin_place adc_clk] x y
verdict [expr {abs($y - $die_height / 2) < 0.05 * $die_height}] [format "adc_clk at %.0f um, middle of the west edge %.0f um" $y [expr {$die_height / 2}]]
lassign [pin_place dec_clk] x y
verdict [expr {$y > $channel_low && $y < $channel_high}] [format "dec_clk at %.0f um, FIFO read side %.0f to %.0f um" $y $channel_low $channel_high]

# routing layers
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign [split $place(signal_layers) -] low high
verdict [expr {[lsearch $order $low] >= 0 && [lsearch $order $high] <= [lsearch $order Metal5] && [lsearch $order $high] >= 0}] \
    "signal routing layers $place(signal_layers), within Metal1 to Metal5"
set high_pins {}
foreach layer [lsort -unique $signal_layers] {
    if {[lsearch $order $layer] > [lsearch $order Metal5]} {
        lappend high_pins $layer
    }
}
verdict [expr {![llength $high_pins]}] "signal pins on [lsort -unique $signal_layers]"
set supply_layers {}
set top_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
verdict [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_layers]"
verdict [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"

# scan chains, traced through buffers and inverters from each scan_in port
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

# The functional clock port behind a clock pin, back through buffers, clock gates and the muxes' A0.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set input ""
        foreach pin {A0 A CLK} {
            set term [$source findITerm $pin]
            if {$term ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set chained [dict create]
set chain_count 0
set bad_chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set domains {}
    set members {}
    set end ""
    while {$net ne "NULL"} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                set end [$load getName]
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [dict exists $chained $next]} {
            break
        }
        dict set chained $next $index
        lappend members $next
        lappend domains [clock_domain $next]
        set net [[$next findITerm Q] getNet]
    }
    incr chain_count
    if {![llength $members]} {
        lappend bad_chains "$index is empty"
        continue
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend bad_chains "$index ends at {$end}, not at scan_out\[$index\]"
    }
    set changes 0
    for {set i 1} {$i < [llength $domains]} {incr i} {
        if {[lindex $domains $i] ne [lindex $domains [expr {$i - 1}]]} {
            incr changes
        }
    }
    if {$changes > 2 || "" in $domains} {
        lappend bad_chains "$index changes domain $changes times ([lsort -unique $domains])"
    }
    set tail [lindex $members end]
    if {[string match *stage1_q* [$tail getName]] || [string match *.capture_q?_* [$tail getName]]} {
        lappend bad_chains "$index ends on the synchronizer first stage [$tail getName]"
    }
    foreach {flop port} [list [lindex $members 0] "scan_in\[$index\]" $tail "scan_out\[$index\]"] {
        lassign [$flop getLocation] x y
        lassign [pin_place $port] pin_x pin_y
        set reach [expr {hypot([um $x] - $pin_x, [um $y] - $pin_y)}]
        if {$reach > $scan(end_reach)} {
            lappend bad_chains [format "%d has its end %s %.0f um from %s" $index [$flop getName] $reach $port]
        }
    }
    puts [format "      chain %d: %d flops, %d domain changes" $index [llength $members] $changes]
}
verdict [expr {$chain_count == $scan(chains)}] "$chain_count scan chains, plan $scan(chains)"
verdict [expr {[dict size $chained] == [llength $flops]}] "[dict size $chained] of [llength $flops] scan flops on a chain"
verdict [expr {![llength $bad_chains]}] "chains end at their scan_out, change domain at most twice, end on no\
    synchronizer first stage, with head and tail within $scan(end_reach) um of their pins[expr {[llength $bad_chains] ? ": [join $bad_chains {; }]" : ""}]"

if {$failures} {
    puts "FLOORPLAN FAIL: $failures checks"
    exit 1
}
puts "FLOORPLAN PASS"
