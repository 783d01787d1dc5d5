# Metal-only ECO on release 1.3's routed block: the servo lock qualifier on spare cells
#
# Every pin named in the mapping table moves to its net, new nets are made for the new wires, and only
# the nets whose pins changed lose their wires before incremental routing. No cell is added, removed,
# moved or resized, and fill stays as it is.

source flow/common.tcl
set ::clock_tree_built 1
set_thread_count $threads

set start_db $::env(ECO_START)
set map_file $::env(ECO_MAP)
set reports $build_dir/reports
file mkdir $reports

read_libraries $timing_corners
read_db $start_db
read_constraints

set block [ord::get_db_block]

# start placement, to prove at the end that no cell changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Names in the table are written without the escapes that the database keeps.
proc plain {name} {
    string map {\\ {}} $name
}
set nets_by_name [dict create]
foreach net [$block getNets] {
    dict set nets_by_name [plain [$net getName]] $net
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
    dict set insts_by_name [plain [$inst getName]] $inst
}

# mapping table: signal (may hold spaces), instance, pin, net
set rows {}
set source [open $map_file]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 3] eq {signal instance pin net}} continue
    if {[llength $words] < 4} {
        fail "mapping table line not understood: $line"
    }
    lappend rows [list [join [lrange $words 0 end-3]] {*}[lrange $words end-2 end]]
}
close $source
if {[llength $rows] == 0} {
    fail "no rows in $map_file"
}

# The incremental router follows every netlist change from here on.
set_routing_layers -signal $route(signal_layers) -clock $route(signal_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# rewiring
# A spare and its tie net are dont_touch, so both are cleared before a pin moves. Tie nets get it back.
set touched [dict create]
set used [dict create]
set tie_nets [dict create]
set new_nets 0
foreach row $rows {
    lassign $row signal inst_name pin net_name
    if {![dict exists $insts_by_name $inst_name]} {
        fail "$inst_name of the mapping table is not in the start layout"
    }
    set inst [dict get $insts_by_name $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    if {[dict exists $nets_by_name $net_name]} {
        set net [dict get $nets_by_name $net_name]
    } elseif {[string match eco_servo_* $net_name]} {
        set net [odb::dbNet_create $block $net_name]
        dict set nets_by_name $net_name $net
        incr new_nets
    } else {
        fail "net $net_name of the mapping table is not in the start layout"
    }
    if {[string match $spares(prefix)* $inst_name]} {
        $inst setDoNotTouch 0
        dict set used $inst_name $inst
    }
    set old [$iterm getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            dict set tie_nets [$old getName] $old
        }
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts "eco: $inst_name/$pin to [$net getName] ($signal)"
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
puts "eco: [dict size $used] spare cells used, $new_nets nets made, [dict size $touched] nets touched"

# every touched net loses its wires and is routed again
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $reports/eco_drc.rpt
if {[check_antennas -report_file $reports/eco_antenna.rpt]} {
    fail "antenna faults on the rerouted nets"
}

# No cell may differ from the start: name, master, place and orientation.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "eco: added $name"
        incr changed
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "eco: changed $name"
        incr changed
    }
}
if {$changed || [dict size $start_cells] != [llength [$block getInsts]]} {
    fail "the ECO added, removed, moved or resized cells"
}

# what the ECO did
set summary [open $reports/eco_changes.txt w]
puts $summary "spares_used [dict size $used]"
puts $summary "nets_made $new_nets"
puts $summary "nets_touched [dict size $touched]"
foreach name [lsort [dict keys $used]] {
    puts $summary "used $name [[[dict get $used $name] getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
    puts $summary "touched $name"
}
close $summary

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_hold_cells $reports/12_finish_hold_cells.txt
write_stage_figures 12_finish $timing_corners

# New paths end at the D pins of the table. Hold is mended only with spare delay cells, rewired by this
# script, so a miss stops the stage until it is.
set d_pins {}
foreach row $rows {
    lassign $row signal inst_name pin net_name
    if {$pin eq "D"} {
        lappend d_pins [[dict get $insts_by_name $inst_name] findITerm D]
    }
}
set worst_hold 1e30
set worst_setup 1e30
set paths [open $reports/eco_paths.txt w]
foreach iterm $d_pins {
    set pin [get_pins [[$iterm getInst] getName]/D]
    foreach corner $timing_corners {
        foreach delay {min max} {
            set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
            set slack [get_property $path slack]
            puts $paths [format "%-40s %-16s %-4s %8.3f  from %s" [get_full_name $pin] $corner $delay $slack \
                [get_full_name [get_property $path startpoint]]]
            if {$delay eq "min"} {
                set worst_hold [expr {min($worst_hold, $slack)}]
            } else {
                set worst_setup [expr {min($worst_setup, $slack)}]
            }
        }
    }
}
close $paths
puts [format "eco: new paths, worst setup %.3f ns, worst hold %.3f ns" $worst_setup $worst_hold]

set repairs [open $reports/spare_repairs.txt w]
puts $repairs "# spare cells rewired for hold and antennas, in the form of the mapping table"
puts $repairs [format "# none: worst hold on the new paths %.3f ns, no antenna fault" $worst_hold]
puts $repairs "signal  instance  pin  net"
close $repairs
if {$worst_hold < 0} {
    fail [format "hold misses by %.3f ns on a new path, which spare delay cells must mend" [expr {-$worst_hold}]]
}
write_verilog $build_dir/12_finish.v
save_stage 12_finish
