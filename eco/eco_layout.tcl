# Functional ECO on the released routed block
#
# The changed registers' cones come from the new netlist (eco/cones.py) and are built beside the old
# logic, every start cell locked in place. New flops join adc_clk leaf nets and scan_en and reset nets
# that have room under the fanout limit of 8, and a stretch of an adc_clk scan chain. Only the nets
# that the change touched lose their wires before routing.

source flow/common.tcl
set ::clock_tree_built 1
set_thread_count $threads

set start_db $::env(ECO_START)
set cones_file $::env(ECO_CONES)
set start_chains $::env(ECO_START_CHAINS)
set reports $build_dir/reports
file mkdir $reports
set max_fanout 8

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
define_corners {*}$timing_corners
foreach name $timing_corners {
    read_liberty -corner $name $cell_lib_dir/sg13g2_stdcell_$name.lib
    foreach master $sram_masters {
        read_liberty -corner $name $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($name).lib
    }
}
read_db $start_db
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}

# The incremental router follows every netlist change from here on.
set_routing_layers -signal $route(signal_layers) -clock $route(signal_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# fill gives way, and comes back wherever no new cell stands
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
}
remove_fillers
puts "eco: [llength $fillers] fill cells taken out"

proc input_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net and every net that plain buffers drive from it carry one signal.
proc same_signal_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match sg13g2_buf_* [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc net_center {net} {
    set iterm [net_driver $net]
    if {$iterm eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$iterm getInst] getLocation]
}

# the net of one signal nearest a point that can take another load
proc net_with_room {net x y {kind any}} {
    global max_fanout
    set best NULL
    set best_distance 1e18
    foreach candidate [same_signal_nets [signal_root $net]] {
        if {[input_loads $candidate] >= $max_fanout} continue
        if {$kind eq "trunk" && ([is_leaf $candidate] || [net_driver $candidate] eq "NULL")} continue
        lassign [net_center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        fail "no net of [$net getName]'s signal can take another load"
    }
    return $best
}

proc lock_start_cells {} {
    global block start_names
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

proc unlock {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# up the buffers to the net that the signal starts on
proc signal_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
}

proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

# cone cells and registers from the new netlist
set cone [open $cones_file]
set entries {}
while {[gets $cone line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend entries $line
}
close $cone

set new_insts [dict create]
set new_nets [dict create]
set touched [dict create]
set changed {}
set added_registers {}
set cell_count 0
set net_count 0

proc new_net {name} {
    global block new_nets net_count touched
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block eco_net_$net_count]
        incr net_count
        dict set new_nets $name $net
        dict set touched [$net getName] $net
    }
    return [dict get $new_nets $name]
}

proc eco_inst {name} {
    global new_insts block
    if {[dict exists $new_insts $name]} {
        return [dict get $new_insts $name]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the start database"
    }
    return $inst
}

set scan_master [dict create {*}$scan(flops)]
foreach entry $entries {
    switch [lindex $entry 0] {
        cell {
            lassign $entry kind name master
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_$cell_count]
            incr cell_count
            dict set new_insts $name $inst
        }
        register {
            lassign $entry kind name master
            if {![dict exists $scan_master $master]} {
                fail "no scan flop for $master"
            }
            # The database keeps the brackets of a flat register name escaped, as the netlist's readers expect.
            set stored [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_master $master]] $stored]
            dict set new_insts $name $inst
            lappend added_registers $inst
        }
        changed {
            lappend changed [eco_inst [lindex $entry 1]]
        }
    }
}

# The old cone of a changed register stays until its net is let go, so its location anchors the new cone.
proc anchor_point {} {
    global changed added_registers
    set xs {}
    set ys {}
    foreach inst $changed {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        return {0 0}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
lassign [anchor_point] anchor_x anchor_y

set released {}
set wanted [dict create]
foreach entry $entries {
    set kind [lindex $entry 0]
    if {$kind eq "drive"} {
        lassign $entry kind name pin net_name
        set iterm [[eco_inst $name] findITerm $pin]
        $iterm connect [new_net $net_name]
        continue
    }
    if {$kind ne "connect"} continue
    set inst [eco_inst [lindex $entry 1]]
    set iterm [$inst findITerm [lindex $entry 2]]
    if {$iterm eq "NULL"} {
        fail "no pin [lindex $entry 2] on [$inst getName]"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend released [$iterm getNet]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
    }
    set source [lindex $entry 3]
    switch $source {
        net {
            set net [new_net [lindex $entry 4]]
            $iterm connect $net
            continue
        }
        reg - macro {
            set driver [eco_inst [lindex $entry 4]]
            set net [[$driver findITerm [lindex $entry 5]] getNet]
            if {$net eq "NULL"} {
                fail "[lindex $entry 4]/[lindex $entry 5] drives no net"
            }
        }
        port {
            set net [[$block findBTerm [lindex $entry 4]] getNet]
        }
        default {
            fail "unknown source in '$entry'"
        }
    }
    dict lappend wanted [[signal_root $net] getName] $iterm
}

proc free_room {net} {
    global max_fanout
    set room 0
    foreach candidate [same_signal_nets $net] {
        incr room [expr {max(0, $max_fanout - [input_loads $candidate])}]
    }
    return $room
}

# Where the nets of a signal have too little room for the new loads, one new buffer takes them all. Its
# input goes where there is room, or takes the place of one old load, which then moves to its output.
set buffer_count 0
dict for {root_name iterms} $wanted {
    set root [$block findNet $root_name]
    if {[llength $iterms] <= [free_room $root]} {
        foreach iterm $iterms {
            set net [net_with_room $root $anchor_x $anchor_y]
            $iterm connect $net
            dict set touched [$net getName] $net
        }
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_buffer_$buffer_count]
    incr buffer_count
    dict set new_insts [$buffer getName] $buffer
    set output [odb::dbNet_create $block eco_net_$net_count]
    incr net_count
    dict set touched [$output getName] $output
    [$buffer findITerm X] connect $output
    if {[free_room $root] == 0} {
        foreach load [$root getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $output
                break
            }
        }
        dict set touched [$root getName] $root
        [$buffer findITerm A] connect $root
    } else {
        set net [net_with_room $root $anchor_x $anchor_y]
        [$buffer findITerm A] connect $net
        dict set touched [$net getName] $net
    }
    foreach iterm $iterms {
        $iterm connect $output
    }
    puts "eco: buffer [$buffer getName] takes [llength $iterms] new loads of $root_name"
}

# dead gates of the old cones
set removed {}
set queue {}
foreach net $released {
    lappend queue [$net getName]
}
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [input_loads $net]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [dict size $new_insts] cells built, [llength $removed] dead cells swept"

# first places: each new cell at the middle of what it connects to
set placed_new [dict values $new_insts]
foreach inst $placed_new {
    $inst setLocation $anchor_x $anchor_y
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $placed_new {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
    }
}
foreach inst $placed_new {
    $inst setPlacementStatus PLACED
}

# reset and scan enable of the new flops, each from a net with room near the flop
set follows {}
foreach entry $entries {
    if {[lindex $entry 0] eq "follow"} {
        lappend follows $entry
    }
}
set clock_sinks {}
set clock_follows {}
foreach entry $follows {
    lassign $entry kind name pin sibling
    if {$pin eq "CLK"} {
        lappend clock_follows $entry
        continue
    }
    set inst [eco_inst $name]
    set source [[[eco_inst $sibling] findITerm $pin] getNet]
    lassign [$inst getLocation] x y
    set net [net_with_room $source $x $y]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
}

# Clock: the new flops go in groups of up to 8, by position, each onto a leaf with room for the whole
# group within reach, or else onto a new leaf buffer beside them. A new leaf hangs from the tree net
# above the nearest leaves, at the same depth as they are, and that net keeps to the fanout limit.
proc tree_parent {leaf} {
    set driver [net_driver $leaf]
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set leaf_reach [expr {60.0 * $dbu}]
set leaf_count 0
set by_x [lsort -command {apply {{a b} {
    expr {[lindex [[eco_inst [lindex $a 1]] getLocation] 0] - [lindex [[eco_inst [lindex $b 1]] getLocation] 0]}
}}} $clock_follows]
set groups [expr {([llength $by_x] + $max_fanout - 1) / $max_fanout}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $by_x [expr {$group * [llength $by_x] / $groups}] [expr {($group + 1) * [llength $by_x] / $groups - 1}]]
    set gx 0
    set gy 0
    foreach entry $members {
        lassign [[eco_inst [lindex $entry 1]] getLocation] x y
        set gx [expr {$gx + $x / [llength $members]}]
        set gy [expr {$gy + $y / [llength $members]}]
    }
    set root [signal_root [[[eco_inst [lindex [lindex $members 0] 3]] findITerm CLK] getNet]]
    set best NULL
    set best_distance 1e18
    set nearest_leaf NULL
    set nearest_distance 1e18
    foreach net [same_signal_nets $root] {
        if {![is_leaf $net]} continue
        lassign [net_center $net] cx cy
        set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
        if {$distance < $nearest_distance} {
            set nearest_leaf $net
            set nearest_distance $distance
        }
        if {[input_loads $net] + [llength $members] <= $max_fanout && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL" || $best_distance > $leaf_reach} {
        set parent [net_with_room [tree_parent $nearest_leaf] $gx $gy trunk]
        set master [[[net_driver $nearest_leaf] getInst] getMaster]
        set buffer [odb::dbInst_create $block $master eco_clkbuf_leaf_$leaf_count]
        set best [odb::dbNet_create $block eco_clknet_leaf_$leaf_count]
        incr leaf_count
        $best setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $best
        $buffer setLocation $gx $gy
        $buffer setPlacementStatus PLACED
        dict set new_insts [$buffer getName] $buffer
        dict set touched [$parent getName] $parent
        puts "eco: new leaf [$buffer getName] ([$master getName]) on [$parent getName] for [llength $members] flops"
    }
    foreach entry $members {
        set inst [eco_inst [lindex $entry 1]]
        [$inst findITerm CLK] connect $best
        lappend clock_sinks "[$inst getName] [$best getName]"
    }
    dict set touched [$best getName] $best
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $added_registers {
    lassign [$inst getLocation] x y
    set net [net_with_room $scan_enable $x $y]
    [$inst findITerm SCE] connect $net
    dict set touched [$net getName] $net
}

# scan: the new flops go into the adc_clk link of a chain whose flop lies nearest them
proc scan_source {inst} {
    set net [[$inst findITerm SCD] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [net_driver $net]
        set previous [$driver getInst]
        if {[$previous findITerm SCD] ne "NULL"} {
            return [list flop $previous]
        }
        set input NULL
        foreach iterm [$previous getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
}

proc chain_of {inst} {
    while {1} {
        lassign [scan_source $inst] kind what
        if {$kind eq "port"} {
            regexp {\[(\d+)\]} $what -> chain
            return $chain
        }
        set inst $what
    }
}

if {[llength $added_registers]} {
    set adc_nets [same_signal_nets [signal_root [[[eco_inst [lindex [lindex $follows 0] 3]] findITerm CLK] getNet]]]
    set center_x 0
    set center_y 0
    foreach inst $added_registers {
        lassign [$inst getLocation] x y
        set center_x [expr {$center_x + $x / [llength $added_registers]}]
        set center_y [expr {$center_y + $y / [llength $added_registers]}]
    }
    set next NULL
    set best 1e18
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [dict exists $start_names [$inst getName]] == 0} continue
        if {[[$inst findITerm CLK] getNet] ni $adc_nets} continue
        lassign [scan_source $inst] kind previous
        if {$kind ne "flop" || [[$previous findITerm CLK] getNet] ni $adc_nets} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best} {
            set best $distance
            set next $inst
        }
    }
    if {$next eq "NULL"} {
        fail "no adc_clk link in any scan chain"
    }
    set chain [chain_of $next]
    set link_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    dict set touched [$link_net getName] $link_net
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $added_registers]
    set net $link_net
    foreach inst $ordered {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_net_$net_count]
            incr net_count
            [$inst findITerm Q] connect $net
        }
        dict set touched [$net getName] $net
    }
    [$next findITerm SCD] connect $net
    puts "eco: [llength $ordered] flops into chain $chain ahead of [$next getName]"
} else {
    set chain -1
}

# legal places for the new cells, every start cell locked
set locked [lock_start_cells]
detailed_placement
unlock $locked
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# hold on the new paths, with every other wire as routed
estimate_parasitics -global_routing
global_route -start_incremental
set locked [lock_start_cells]
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(max_buffer_pct)
detailed_placement
unlock $locked
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
check_placement

# routing, then antenna repair and routing again while faults remain
detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $reports/eco_drc.rpt
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    set locked [lock_start_cells]
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    unlock $locked
    puts "eco: antenna repair round $round"
    detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
        -output_drc $reports/eco_drc.rpt
}
if {[check_antennas -report_file $reports/eco_antenna.rpt]} {
    fail "antenna faults remain after three rounds of repair"
}

# fill: the start's fill cells where they still fit, new ones in the gaps
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
set overlaps {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
        set fill [$other getBBox]
        if {[$fill xMin] < [$box xMax] && [$fill xMax] > [$box xMin] && [$fill yMin] < [$box yMax] \
                && [$fill yMax] > [$box yMin]} {
            lappend overlaps $other
        }
    }
}
set overlaps [lsort -unique $overlaps]
foreach inst $overlaps {
    odb::dbInst_destroy $inst
}
filler_placement -prefix ECO_FILL_ $finish(fillers)
global_connect
check_supplies
if {[catch {check_placement -verbose -report_file_name $reports/eco_placement_faults.txt} message]} {
    fail "illegal placement: $message"
}
puts "eco: [expr {$restored - [llength $overlaps]}] fill cells back in place, [llength $overlaps] gave way"

# what the ECO did
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added [$inst getName]
    }
}
set summary [open $reports/eco_changes.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "fill_removed [llength $overlaps]"
puts $summary "nets_touched [dict size $touched]"
puts $summary "scan_chain $chain"
foreach name [lsort $added] {
    puts $summary "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $removed] {
    puts $summary "removed $name"
}
foreach sink $clock_sinks {
    puts $summary "clock_sink $sink"
}
foreach name [lsort [dict keys $touched]] {
    puts $summary "touched $name"
}
close $summary
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"

# scan chain report, the changed chain one link longer for each new flop
set in_report [open $start_chains]
set out_report [open $reports/scan_chains.txt w]
puts $out_report [gets $in_report]
while {[gets $in_report line] >= 0} {
    lassign $line index flops domains head tail
    if {$index == $chain} {
        set flops [expr {$flops + [llength $added_registers]}]
    }
    puts $out_report "$index $flops $domains $head $tail"
}
close $in_report
close $out_report

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set hold_share [write_hold_cells $reports/12_finish_hold_cells.txt]
write_stage_figures 12_finish $timing_corners
write_verilog $build_dir/12_finish.v
save_stage 12_finish
