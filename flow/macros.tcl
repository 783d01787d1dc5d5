# Macro placement, from the outline's settings

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort $found
}

# Roles come from the outline's placement: ring0, ring1 and so on for the ring master's instances in name
# order, fifo0 and on for the FIFO master's.
set ring_banks [macros_of $ring_master]
set fifo_banks [macros_of $fifo_master]
set roles [dict create]
foreach {kind banks} [list ring $ring_banks fifo $fifo_banks] {
    set wanted 0
    foreach {role x y orient} $macros(placement) {
        if {[regexp "^$kind\\d+\$" $role]} {
            incr wanted
        }
    }
    if {[llength $banks] != $wanted} {
        fail "the outline places $wanted $kind macros, the netlist has [llength $banks]: $banks"
    }
    set index 0
    foreach bank $banks {
        dict set roles $kind$index $bank
        incr index
    }
}

# The settings derive the placement from these sizes.
foreach {master key} [list $ring_master ring_size $fifo_master fifo_size] {
    set lib_master [[ord::get_db] findMaster $master]
    set size [list [expr {[$lib_master getWidth] / double($dbu)}] [expr {[$lib_master getHeight] / double($dbu)}]]
    foreach have $size want $macros($key) {
        if {abs($have - $want) > 0.001} {
            fail "$master is $size um, the settings say $macros($key)"
        }
    }
}

# Macros are flipped, never turned by 90 degrees: their supply pins run upright on Metal4 under the
# horizontal Metal5 stripes.
foreach {role x y orient} $macros(placement) {
    if {![dict exists $roles $role]} {
        fail "the outline's macro placement names $role, which is no macro"
    }
    if {$orient ni {R0 MX MY R180}} {
        fail "macro $role is set to $orient: macros are flipped, never turned"
    }
    set name [dict get $roles $role]
    dict unset roles $role
    place_macro -macro_name $name -location [list [expr {$core_llx + $x}] [expr {$core_lly + $y}]] \
        -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {abs([$box xMin] - round(($core_llx + $x) * $dbu)) > 0 || abs([$box yMin] - round(($core_lly + $y) * $dbu)) > 0} {
        fail "macro $role did not land at its corner ($x, $y) um"
    }
}
if {[dict size $roles]} {
    fail "the outline's macro placement leaves out [dict keys $roles]"
}

# macro legality
set boxes {}
foreach name [concat $ring_banks $fifo_banks] {
    set box [[$block findInst $name] getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
        fail "illegal macro: $name lies outside the core"
    }
    if {$llx % 5 || $lly % 5} {
        fail "illegal macro: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        lassign $other_box ollx olly ourx oury
        set gap_x [expr {max($ollx - $urx, $llx - $ourx)}]
        set gap_y [expr {max($olly - $ury, $lly - $oury)}]
        if {max($gap_x, $gap_y) < $macros(channel) * $dbu} {
            fail [format "illegal macro: %s is %.2f um from %s" $name [expr {max($gap_x, $gap_y) / double($dbu)}] $other]
        }
    }
    lappend boxes $name [list $llx $lly $urx $ury]
}

cut_rows -halo_width_x $macros(row_halo) -halo_width_y $macros(row_halo)

save_stage 2_macros
