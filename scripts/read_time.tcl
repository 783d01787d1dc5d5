# Slow clock-to-output of each ring macro on the routed layout, for scripts/read_time.py

source flow/settings.tcl

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set netlist [need READ_NETLIST]
set spef [need READ_SPEF]
set sdc [need READ_SDC]
set masters [need READ_MACROS]
set ring_master [need READ_RING_MASTER]

# libraries of the slow corner, each macro with its own slow view
set libraries [list $cell_lib_dir/sg13g2_stdcell_$corner.lib]
foreach master $masters {
    lappend libraries $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
foreach file [list $netlist $spef {*}$sdc {*}$libraries] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $netlist
    link_design $design_top
} message]} {
    fail "cannot link $netlist: $message"
}

# A parasitics file of another layout reads with warnings about nets it does not find.
if {[catch {with_output_to_variable messages [list read_spef $spef]} message]} {
    fail "cannot read $spef: $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
    fail "$spef reads with messages: $line"
}

# With the tree marked as built, the constraints propagate the clocks, so A_CLK sees the tree's own slew.
set ::clock_tree_built 1
foreach file $sdc {
    if {[catch {read_sdc $file} message]} {
        fail "cannot read $file: $message"
    }
}

with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}

set scene [sta::cmd_scene]
set ring [get_cells -quiet -hierarchical -filter "ref_name == $ring_master" *]
if {[llength $ring] == 0} {
    fail "no instance of the ring master $ring_master in $netlist"
}

foreach cell $ring {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "name == A_CLK"]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {$clocks ne "adc_clk"} {
        fail "$name/A_CLK: clocks {$clocks}, adc_clk alone expected"
    }
    if {![[get_clocks adc_clk] is_propagated]} {
        fail "adc_clk is not propagated, so the slew at $name/A_CLK is ideal"
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $driver]]} {
            fail "$name/A_CLK: clock net without parasitics"
        }
    }
    set slew [get_property $clock_pin slew_max_rise]

    # worst bit, rise or fall
    set outputs [get_pins -of_objects $cell -filter "direction == output && name =~ A_DOUT*"]
    if {[llength $outputs] == 0} {
        fail "$name: no A_DOUT pins"
    }
    set worst {}
    foreach pin $outputs {
        set pin_name [get_full_name $pin]
        if {[dict exists $unannotated $pin_name]} {
            fail "$pin_name: net without parasitics"
        }
        set edges [get_timing_edges -from $clock_pin -to $pin]
        if {[llength $edges] == 0} {
            fail "$pin_name: no arc from A_CLK"
        }
        # pins and wire, in fF
        set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
        foreach edge $edges {
            foreach transition {rise fall} {
                set delay [get_property $edge delay_max_$transition]
                if {![string is double -strict $delay]} {
                    fail "$pin_name: no $transition delay from A_CLK"
                }
                if {$worst eq "" || $delay > [lindex $worst 0]} {
                    set worst [list $delay [get_name $pin] $transition $load]
                }
            }
        }
    }
    lassign $worst delay pin transition load
    puts [format "macro %s delay %.4f pin %s edge %s slew %.4f load %.2f bits %d" \
        $name $delay $pin $transition $slew $load [llength $outputs]]
}
puts "measured [llength $ring] macros of $ring_master"
