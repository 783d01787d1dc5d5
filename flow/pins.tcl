# Pins by interface

source flow/common.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Places a row of pins along one edge, centred on the given point of that edge.
proc place_row {edge names centre} {
    global pins die_urx die_ury
    if {$edge in {left right}} {
        set pitch $pins(pitch_y)
        set layer $pins(horizontal_layer)
    } else {
        set pitch $pins(pitch_x)
        set layer $pins(vertical_layer)
    }
    set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        switch $edge {
            left   { set location [list 0 $start] }
            right  { set location [list $die_urx $start] }
            bottom { set location [list $start 0] }
            top    { set location [list $start $die_ury] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

# Each interface's pins in order; the outline's pin order gives each row its edge and centre.
set rows [dict create]
dict set rows afe [concat [bus afe_data0 8] afe_valid adc_clk adc_rst_n [bus afe_data1 8]]
dict set rows decoder [concat [lrange [bus dec_word 32] 0 15] dec_valid dec_clk dec_rst_n dec_ready \
    [lrange [bus dec_word 32] 16 31]]
dict set rows ring [concat ring_in_valid [bus ring_in_data 16] ring_clk ring_rst_n [bus ring_out_data 16] ring_out_valid]
dict set rows servo {servo_lock servo_defect}
# Test pins: each chain's input and output together, with the clock and controls in the middle. The chains
# fan out from here.
set test {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == $scan(chains) / 2 - 1} {
        lappend test scan_clk scan_mode scan_en
    }
}
dict set rows test $test

foreach {interface edge centre} $pins(rows) {
    if {![dict exists $rows $interface]} {
        fail "the outline's pin order names $interface, which is no interface"
    }
    place_row $edge [dict get $rows $interface] $centre
    dict unset rows $interface
}
if {[dict size $rows]} {
    fail "the outline's pin order leaves out [dict keys $rows]"
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no pin"
    }
}

save_stage 3_pins
