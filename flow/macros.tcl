# Macro placement

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort $found
}

proc snap {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

set ring_banks [macros_of $ring_master]
set fifo_banks [macros_of $fifo_master]
if {[llength $ring_banks] != 4 || [llength $fifo_banks] != 2} {
    fail "expected 4 ring banks and 2 FIFO banks, found $ring_banks and $fifo_banks"
}

set ring [[ord::get_db] findMaster $ring_master]
set ring_width [expr {[$ring getWidth] / double($dbu)}]
set ring_height [expr {[$ring getHeight] / double($dbu)}]
set fifo [[ord::get_db] findMaster $fifo_master]
set fifo_width [expr {[$fifo getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo getHeight] / double($dbu)}]

# West to east the core holds the equalizer strip, the ring banks, a gap for the loop and stations, and
# the FIFO. The width left beside the macros is shared between the strip and the gap.
set ring_block [expr {2 * $ring_width + $macros(channel)}]
set spare [expr {$core_urx - $core_llx - $ring_block - $fifo_width}]
set equalizer_width [expr {$macros(equalizer_share) * $spare}]
set east_gap [expr {$spare - $equalizer_width}]
if {$equalizer_width <= 0 || $east_gap < $macros(channel)} {
    fail [format "the core is %.1f um too narrow for the ring banks and the FIFO" [expr {$macros(channel) - $east_gap}]]
}

set site $floorplan(site_width)
set row $floorplan(row_height)
set west_x [snap [expr {$core_llx + $equalizer_width}] $site $core_llx]
set east_x [snap [expr {$west_x + $ring_width + $macros(channel)}] $site $core_llx]
set east_x [expr {$east_x + $site}]
set north_y [snap [expr {$core_ury - $ring_height}] $row $core_lly]
set south_y $core_lly

# ring banks 0 and 1 north with pins down, 2 and 3 south mirrored with pins up
lassign $ring_banks bank0 bank1 bank2 bank3
place_macro -macro_name $bank0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name $bank1 -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name $bank2 -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name $bank3 -location [list $east_x $south_y] -orientation MX -exact

# FIFO banks stacked at the east edge, pins facing the channel between them
set middle_y [expr {($core_lly + $core_ury) / 2}]
set fifo_x [snap [expr {$core_urx - $fifo_width}] $site $core_llx]
set fifo0_y [snap [expr {$middle_y + $macros(fifo_channel) / 2}] $row $core_lly]
set fifo1_y [snap [expr {$middle_y - $macros(fifo_channel) / 2 - $fifo_height}] $row $core_lly]
lassign $fifo_banks fifo0 fifo1
place_macro -macro_name $fifo0 -location [list $fifo_x $fifo0_y] -orientation R0 -exact
place_macro -macro_name $fifo1 -location [list $fifo_x $fifo1_y] -orientation MX -exact

foreach name [concat $ring_banks $fifo_banks] {
    [$block findInst $name] setPlacementStatus FIRM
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
