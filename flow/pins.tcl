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

proc macro_box {master_name position} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set values [lmap box $boxes { lindex $box $position }]
    expr {($position < 2 ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]) / double($dbu)}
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

# AFE, west edge, adc_clk in the middle
set afe [concat [bus afe_data0 8] afe_valid adc_clk adc_rst_n [bus afe_data1 8]]
place_row left $afe [expr {$die_ury / 2}]

# decoder, east edge, at the channel between the FIFO banks
set fifo_bottom {}
set fifo_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $fifo_master} {
        set box [$inst getBBox]
        lappend fifo_bottom [expr {[$box yMin] / double($dbu)}]
        lappend fifo_top [expr {[$box yMax] / double($dbu)}]
    }
}
set channel_centre [expr {([tcl::mathfunc::max {*}$fifo_bottom] + [tcl::mathfunc::min {*}$fifo_top]) / 2}]
set decoder [concat [lrange [bus dec_word 32] 0 15] dec_valid dec_clk dec_rst_n dec_ready [lrange [bus dec_word 32] 16 31]]
place_row right $decoder $channel_centre

# register ring, north edge, east of the ring banks
set ring_east [macro_box $ring_master 2]
set ring [concat ring_in_valid [bus ring_in_data 16] ring_clk ring_rst_n [bus ring_out_data 16] ring_out_valid]
place_row top $ring [expr {($ring_east + $die_urx) / 2}]

# servo status, north edge, west end beside the AFE
place_row top {servo_lock servo_defect} [expr {[macro_box $ring_master 0] / 2}]

# Test pins go on the south edge east of the ring banks, each chain's input and output together, with the
# clock and controls in the middle. The chains fan out from here.
set test {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == $scan(chains) / 2 - 1} {
        lappend test scan_clk scan_mode scan_en
    }
}
place_row bottom $test [expr {($ring_east + $die_urx) / 2}]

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
