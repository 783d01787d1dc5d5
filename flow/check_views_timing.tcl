# Read-back check of the block's timing model and parasitics at one corner, on the final netlist

source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set view_corner $::env(VIEW_CORNER)
# typical corner, not used by the layout stages
set sram_corner(typ_1p20V_25C) typ_1p20V_25C
set netlist $views_dir/$design_top.v
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$views_dir/${design_top}_$view_corner.spef"}]
set model [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views_dir/${design_top}_$view_corner.lib"}]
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

# A read that stops or warns fails.
proc read_cleanly {name command} {
    # The timer runs the body in a frame of its own and keeps the messages.
    set failed [with_output_to_variable messages [list catch $command ::read_error]]
    puts -nonewline $messages
    if {$failed} {
        verdict 0 "$name does not read: $::read_error"
        return 0
    }
    set ok [expr {![regexp {(Warning|Error|WARNING|ERROR)} $messages]}]
    verdict $ok "$name reads without warnings"
    return $ok
}

# A bus bit is found by its plain name, an escaped instance name only with its brackets escaped.
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

read_liberty $cell_lib_dir/sg13g2_stdcell_$view_corner.lib
foreach master $sram_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($view_corner).lib
}
read_verilog $netlist
link_design $design_top

# parasitics
# Drivers of nets without a load (unused SRAM outputs, spare ties) have no wire and need none.
if {[read_cleanly $spef [list read_spef $spef]]} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    set partial -1
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} {
            break
        }
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [find_pin $name]
            if {[llength $pin] == 0} {
                lappend unannotated $name
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {$loads > 0} {
                lappend unannotated $name
            }
        }
    }
    verdict [expr {$partial == 0 && [llength $unannotated] == 0}] \
        "every loaded net annotated; [llength $unannotated] loaded drivers without parasitics {[lrange $unannotated 0 9]}, $partial partly annotated"
}

# constraints of each mode, read back on the netlist
set view_modes [expr {[info exists ::env(VIEW_MODES)] ? $::env(VIEW_MODES) : {func func_140 shift}}]

proc adc_period {} {
    set clock [get_clocks -quiet adc_clk]
    expr {[llength $clock] ? [get_property $clock period] : ""}
}

set clocks {}
set func_sdc [expr {[info exists ::env(VIEW_SDC_FUNC)] ? $::env(VIEW_SDC_FUNC) : "$views_dir/${design_top}_func.sdc"}]
set func_period ""
if {[read_cleanly "functional SDC" [list read_sdc $func_sdc]]} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set func_period [adc_period]
}
verdict [expr {[llength $clocks] > 0}] "clock ports of the functional mode: $clocks"
verdict [expr {$func_period ne "" && abs($func_period - 8.695) < 0.0005}] \
    "adc_clk period in the functional SDC: $func_period ns, 8.695 expected"
read_cleanly "shift SDC" [list read_sdc $views_dir/${design_top}_shift.sdc]

# the 140 MHz grade's functional constraints, where the layout has that mode
if {"func_140" in $view_modes} {
    set grade_sdc [expr {[info exists ::env(VIEW_SDC_140)] ? $::env(VIEW_SDC_140) : "$views_dir/${design_top}_func_140.sdc"}]
    set grade_period ""
    if {[read_cleanly "140 MHz functional SDC" [list read_sdc $grade_sdc]]} {
        set grade_period [adc_period]
    }
    verdict [expr {$grade_period ne "" && abs($grade_period - 7.142) < 0.0005}] \
        "adc_clk period in the 140 MHz functional SDC: $grade_period ns, 7.142 expected"
} else {
    puts "--    no 140 MHz mode in this layout's views ($view_modes)"
}

# timing model
if {[read_cleanly $model [list read_liberty $model]]} {
    set cells [get_lib_cells -quiet ${design_top}_$view_corner/*]
    verdict [expr {[llength $cells] == 1 && [get_name [lindex $cells 0]] eq $design_top}] \
        "[llength $cells] cell in the model, $design_top expected"
    set cell [lindex $cells 0]

    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    set model_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} {
            dict set model_pins [get_name $pin] [get_property $pin direction]
        }
    }
    set differ {}
    foreach name [lsort -unique [concat [dict keys $ports] [dict keys $model_pins]]] {
        set port [expr {[dict exists $ports $name] ? [dict get $ports $name] : "none"}]
        set pin [expr {[dict exists $model_pins $name] ? [dict get $model_pins $name] : "none"}]
        if {$port ne $pin} {
            lappend differ "$name $port/$pin"
        }
    }
    verdict [expr {[llength $differ] == 0}] \
        "[dict size $model_pins] model pins against [dict size $ports] ports; differ {[lrange $differ 0 9]}"

    foreach set [$cell timing_arc_sets] {
        if {[$set from] ne "NULL"} {
            dict lappend arcs [[$set from] name] [$set role]
        }
    }
    foreach clock $clocks {
        set roles [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
        set checks [llength [lsearch -all -exact $roles setup]]
        set outputs [llength [lsearch -all -exact $roles "Reg Clk to Q"]]
        verdict [expr {$checks > 0 && $outputs > 0}] "$clock arcs: $checks setup checks, $outputs clock to output"
    }
}

if {$failures} {
    puts "views timing $view_corner: $failures failed"
    exit 1
}
puts "views timing $view_corner: all passed"
