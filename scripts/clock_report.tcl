# Clock insertion delay and skew of each functional domain, SRAM clock pins included, at one corner
# environment: CLOCK_DEF (layout), CLOCK_CORNER (slow, typ or fast), CLOCK_SPEF (optional),
# CLOCK_WORK_DIR (where an extracted SPEF goes)

set limits(insertion_ns) 2.7
set limits(insertion_clocks) {adc_clk dec_clk}
set limits(insertion_corner) slow
set limits(skew_ns) 0.6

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
        puts "clock report: $failures failed"
        exit 1
    }
    puts "clock report: all passed"
    exit 0
}

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict 0 "$name is not set"
        finish
    }
    return $::env($name)
}

set def [require CLOCK_DEF]
set corner_name [require CLOCK_CORNER]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set work_dir [expr {[info exists ::env(CLOCK_WORK_DIR)] ? $::env(CLOCK_WORK_DIR) : "build/checks"}]

source flow/settings.tcl
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner_name]} {
    verdict 0 "unknown corner $corner_name, not one of [dict keys $corners]"
    finish
}
lassign [dict get $corners $corner_name] library_corner macro_corner
set libraries [list $cell_lib_dir/sg13g2_stdcell_$library_corner.lib]
foreach master $sram_masters {
    lappend libraries $kit_ref/sg13g2_sram/lib/${master}_$macro_corner.lib
}
set inputs [list $def $tech_lef $cell_lef $platform_dir/rcx_patterns.rules {*}$libraries constraints/func.sdc]
if {$spef ne ""} {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file]} {
        verdict 0 "missing input $file"
        finish
    }
}

if {[catch {
    # layout and timing views of the corner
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

    # A routed layout is extracted, a placed one estimated.
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "parasitics from $spef"
    } elseif {$routed} {
        # The timer takes extracted parasitics only through a SPEF.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        file mkdir $work_dir
        write_spef $work_dir/clock_report.spef
        read_spef $work_dir/clock_report.spef
        set parasitics "parasitics extracted from the routing"
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        set parasitics "parasitics estimated from placement"
    }
    set_propagated_clock [all_clocks]

    # Only drivers that load nothing may go without parasitics (unused SRAM outputs, spare ties).
    if {$parasitics ne "parasitics estimated from placement"} {
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            error "cannot read the parasitic annotation report: $annotation"
        }
        set loaded 0
        foreach name [split [string trim $annotation] "\n"] {
            if {[string match "Found *" $name]} {
                continue
            }
            set driver [get_pins -quiet [string trim $name]]
            if {$driver eq ""} {
                incr loaded
                continue
            }
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
            if {[llength $loads]} {
                incr loaded
            }
        }
        if {$loaded} {
            error "$loaded drivers with loads have no parasitics"
        }
        append parasitics ", $unannotated unloaded drivers without"
    }

    # Sinks by the clock that reaches them. A two-port SRAM is a register of both its clocks, so each of
    # its clock pins is filed under the clock at that pin only.
    set clock_names [lmap clock [all_clocks] { get_name $clock }]
    foreach clock $clock_names {
        set sinks($clock) {}
    }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        foreach clock [get_property $pin clocks] {
            lappend sinks([get_name $clock]) $pin
        }
    }

    # A tree is built once some buffer or inverter drives a sink's clock net.
    set tree_cells 0
    set seen_nets {}
    foreach clock $clock_names {
        foreach pin $sinks($clock) {
            set net [get_nets -of_objects $pin]
            if {[dict exists $seen_nets $net]} {
                continue
            }
            dict set seen_nets $net 1
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                set library_cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
                if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                    incr tree_cells
                }
            }
        }
    }
} message]} {
    verdict 0 "cannot time $def: $message"
    finish
}

puts "clock report: $def, corner $corner_name ($library_corner), $parasitics"
if {$tree_cells == 0} {
    puts "ideal clocks: no tree is built yet, and the figures are those of the unbuffered clock nets"
}

puts [format "%-9s %-5s %6s %5s %6s %9s %9s %9s %9s" clock corner sinks srams spares latest_ns mean_ns earliest skew_ns]
foreach clock $clock_names {
    set count [llength $sinks($clock)]
    if {$count == 0} {
        continue
    }
    set arrivals {}
    set sram_pins 0
    set spare_flops 0
    foreach pin $sinks($clock) {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            incr sram_pins
        }
        if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
            incr spare_flops
        }
        # Late arrivals of the rising edge under the constraints' derates, so the skew is that of one
        # corner, without the early and late split that pessimism removal takes back on the shared tree.
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            verdict 0 "$clock: no arrival at [get_full_name $pin]"
            continue
        }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    puts [format "%-9s %-5s %6d %5d %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner_name $count $sram_pins \
        $spare_flops $latest $mean $earliest $skew]

    # Without a tree the figures are those of one unbuffered net, which no limit is meant for.
    if {$tree_cells == 0} {
        verdict 0 "$clock $corner_name: ideal clock, insertion and skew not measured"
        continue
    }
    if {$clock in $limits(insertion_clocks) && $corner_name eq $limits(insertion_corner)} {
        verdict [expr {$latest <= $limits(insertion_ns)}] \
            [format "%s %s insertion delay %.3f ns (mean %.3f), at most %.1f" $clock $corner_name $latest $mean \
                $limits(insertion_ns)]
    }
    verdict [expr {$skew <= $limits(skew_ns)}] \
        [format "%s %s skew %.3f ns over %d sinks with %d SRAM clock pins and %d spare flops, at most %.1f" \
            $clock $corner_name $skew $count $sram_pins $spare_flops $limits(skew_ns)]
}
foreach clock $limits(insertion_clocks) {
    if {[llength $sinks($clock)] == 0} {
        verdict 0 "$clock reaches no register"
    }
}

# clock-net slew, judged where the outline's settings give a limit at this corner
set slew_key slew_limit_$corner_name
if {$tree_cells && [info exists cts($slew_key)]} {
    set nets {}
    set pending {}
    foreach clock $clock_names {
        lappend pending {*}$sinks($clock)
    }
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
            continue
        }
        dict set nets [get_full_name $net] $net
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                if {[llength [get_property $input clocks]]} {
                    lappend pending $input
                }
            }
        }
    }
    set worst 0.0
    set worst_pin ""
    foreach net [dict values $nets] {
        foreach pin [get_pins -of_objects $net] {
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {[string is double -strict $slew] && $slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    verdict [expr {$worst <= $cts($slew_key)}] \
        [format "clock-net slew %s %.3f ns at %s over %d clock nets, at most %.3f" $corner_name $worst \
            $worst_pin [dict size $nets] $cts($slew_key)]
}
finish
