# Hold buffers of a layout, by what they protect, and their share of the standard-cell area
# environment: HOLD_DEF (layout), HOLD_REFERENCE_DEF (optional, the layout before hold repair),
# HOLD_SPARE_TABLE (optional, an ECO's tables of the spare cells it used)

set limits(share_pct) 8.0
# Hold repair names its cells hold<N>. With a reference layout, every buffer or delay cell that is new
# since then and drives no clock counts instead. Spare cells are never hold buffers, even when new,
# except the spare delay cells that an ECO's table lists with the signal "hold".
set hold_prefix hold
set classes {macro_pin input_port domain_crossing scan_chain other}

set failures 0
proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "hold buffers: $failures failed"
        exit 1
    }
    puts "hold buffers: all passed"
    exit 0
}

if {![info exists ::env(HOLD_DEF)] || $::env(HOLD_DEF) eq ""} {
    verdict 0 "HOLD_DEF is not set"
    finish
}
set def $::env(HOLD_DEF)
set reference [expr {[info exists ::env(HOLD_REFERENCE_DEF)] ? $::env(HOLD_REFERENCE_DEF) : ""}]
set spare_tables [expr {[info exists ::env(HOLD_SPARE_TABLE)] ? $::env(HOLD_SPARE_TABLE) : ""}]

source flow/settings.tcl
set libraries [list $cell_lib]
foreach master $sram_masters {
    lappend libraries $kit_ref/sg13g2_sram/lib/${master}_$corner.lib
}
foreach file [list $def $tech_lef $cell_lef {*}$libraries constraints/func.sdc {*}[expr {$reference eq "" ? {} : [list $reference]}] \
        {*}$spare_tables] {
    if {![file readable $file]} {
        verdict 0 "missing input $file"
        finish
    }
}

# spare cells listed for hold
source scripts/spare_table.tcl
set spare_hold {}
foreach table $spare_tables {
    if {[catch {read_spare_table $table} rows]} {
        verdict 0 $rows
        finish
    }
    foreach row $rows {
        lassign $row signal instance
        if {$signal eq "hold" && [string match $spares(prefix)* $instance]} {
            dict set spare_hold $instance 0
        }
    }
}

# instance names of the reference layout
proc component_names {path} {
    set names {}
    set source [open $path]
    set inside 0
    while {[gets $source line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            set inside 2
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
            dict set names [string map {\\ {}} $name] 1
        }
    }
    close $source
    if {$inside != 2} {
        error "$path has no complete COMPONENTS section"
    }
    return $names
}

# Buffers and delay cells pass a hold path on unchanged, so the walks below go through them.
proc is_buffer {inst} {
    set library_cell [get_lib_cells -quiet -of_objects $inst]
    expr {$library_cell ne "" && [get_property $library_cell is_buffer]}
}

# pins that a net drives, past buffers
proc loads_beyond {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[is_buffer $inst]} {
            set output [get_pins -of_objects $inst -filter "direction == output"]
            lappend found {*}[loads_beyond [get_nets -of_objects $output]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

# what drives a net, before buffers: {port PORT}, {pin PIN} or nothing
proc source_before {net} {
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
        return [list port [lindex $ports 0]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return {}
    }
    set inst [get_cells -of_objects $driver]
    if {[is_buffer $inst]} {
        set input [get_pins -of_objects $inst -filter "direction == input"]
        return [source_before [get_nets -of_objects $input]]
    }
    return [list pin $driver]
}

# functional clock of a register, empty for anything else
proc domain_of {inst} {
    set clocks {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
        lappend clocks {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
    }
    return [lsort -unique $clocks]
}

if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $kit_ref/sg13g2_sram/lef/$master.lef
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_def $def
    read_sdc constraints/func.sdc
    set reference_names [expr {$reference eq "" ? {} : [component_names $reference]}]

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set spare_area 0.0
    set spare_count 0
    set hold_insts {}
    set spare_faults {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        set name [$inst getName]
        set listed [dict exists $spare_hold [string map {\\ {}} $name]]
        if {[string match $spares(prefix)* $name] && !$listed} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
            continue
        }
        if {$listed} {
            dict set spare_hold [string map {\\ {}} $name] 1
            set is_hold 1
        } elseif {$reference eq ""} {
            set is_hold [string match $hold_prefix* $name]
        } else {
            set is_hold [expr {![dict exists $reference_names $name]}]
        }
        if {!$is_hold} {
            continue
        }
        set sta_inst [get_cells -quiet [string map {\\ {}} $name]]
        if {$sta_inst eq "" || ![is_buffer $sta_inst]} {
            if {$listed} {
                lappend spare_faults "$name, listed for hold, is no buffer or delay cell"
            }
            continue
        }
        set output [get_pins -of_objects $sta_inst -filter "direction == output"]
        set clock_loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "is_register_clock == 1"]
        if {[get_property $output is_clock] || [llength $clock_loads]} {
            if {$listed} {
                lappend spare_faults "$name, listed for hold, drives a clock"
            }
            continue
        }
        lappend hold_insts [list $sta_inst $area]
    }

    foreach class $classes {
        set count($class) 0
        set area_of($class) 0.0
    }
    foreach entry $hold_insts {
        lassign $entry inst area
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set loads [loads_beyond [get_nets -of_objects $output]]
        lassign [source_before [get_nets -of_objects $input]] source_kind source
        set source_inst [expr {$source_kind eq "pin" ? [get_cells -of_objects $source] : ""}]
        set to_macro 0
        set to_scan 0
        set load_domains {}
        foreach pin $loads {
            set load_inst [get_cells -of_objects $pin]
            if {[get_property $load_inst is_memory]} {
                set to_macro 1
            }
            if {[get_property $pin lib_pin_name] eq "SCD"} {
                set to_scan 1
            }
            lappend load_domains {*}[domain_of $load_inst]
        }
        set load_domains [lsort -unique $load_domains]
        set source_domains [expr {$source_inst eq "" ? {} : [domain_of $source_inst]}]

        # A path to an SRAM's address or data pins, or from its read data, counts as the macro's.
        if {$to_macro || ($source_inst ne "" && [get_property $source_inst is_memory])} {
            set class macro_pin
        } elseif {$source_kind eq "port"} {
            set class input_port
        } elseif {[llength $source_domains] && [llength $load_domains] && $source_domains ne $load_domains} {
            set class domain_crossing
        } elseif {$to_scan} {
            set class scan_chain
        } else {
            set class other
        }
        incr count($class)
        set area_of($class) [expr {$area_of($class) + $area}]
    }
} message]} {
    verdict 0 "cannot read $def: $message"
    finish
}

puts "hold buffers: $def, [expr {$reference eq "" ? "cells named $hold_prefix*" : "cells new since $reference"}]"
if {$spare_tables eq ""} {
    puts "spare cells ($spares(prefix)*) are never counted as hold buffers"
} else {
    puts "spare cells ($spares(prefix)*) are counted as hold buffers only where [join $spare_tables {, }] list them for hold:\
        [dict size $spare_hold]"
    dict for {name found} $spare_hold {
        if {!$found} {
            lappend spare_faults "$name, listed for hold, is not in $def"
        }
    }
    foreach fault $spare_faults {
        verdict 0 "spare hold cell: $fault"
    }
}
set base_area [expr {$cell_area - $spare_area}]
if {$base_area <= 0} {
    verdict 0 "no standard cell besides the spares in $def"
    finish
}
puts [format "%-16s %6s %10s %7s %14s" class cells area_um2 share "share_no_spare"]
set total 0
set total_area 0.0
foreach class $classes {
    puts [format "%-16s %6d %10.1f %6.2f%% %13.2f%%" $class $count($class) $area_of($class) \
        [expr {100 * $area_of($class) / $cell_area}] [expr {100 * $area_of($class) / $base_area}]]
    incr total $count($class)
    set total_area [expr {$total_area + $area_of($class)}]
}
# Finding no cell by name more likely means another naming than a design without hold repair.
if {$total == 0 && $reference eq ""} {
    verdict 0 "no cell named $hold_prefix*: give the layout before hold repair as HOLD_REFERENCE_DEF"
}
set share [expr {100 * $total_area / $cell_area}]
set share_no_spare [expr {100 * $total_area / $base_area}]
puts [format "%-16s %6d %10.1f %6.2f%% %13.2f%%" total $total $total_area $share $share_no_spare]
puts [format "standard-cell area %.1f um2 with the spare cells, %.1f um2 without them (%d cells, %.1f um2)" \
    $cell_area $base_area $spare_count $spare_area]
verdict [expr {$share < $limits(share_pct)}] \
    [format "hold buffers %.2f%% of the standard-cell area with the spare cells (%d cells, %.1f um2), limit below %.0f%%" \
        $share $total $total_area $limits(share_pct)]
verdict [expr {$share_no_spare < $limits(share_pct)}] \
    [format "hold buffers %.2f%% of the standard-cell area without the spare cells, limit below %.0f%%" \
        $share_no_spare $limits(share_pct)]
finish
