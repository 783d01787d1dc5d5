# Pictures of the routed layout with the spare cells highlighted, whole block and one cluster

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set close_cluster $::env(SPARE_CLOSE_CLUSTER)

# spares by kind, and the bounding box of the close view's cluster
set kinds {gates flops ties diodes}
foreach kind $kinds {
    set members($kind) {}
}
set box {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spares(prefix)* $name]} continue
    if {[string match *_flop_* $name]} {
        lappend members(flops) $name
    } elseif {[string match *_tie* $name]} {
        lappend members(ties) $name
    } elseif {[string match *_diode* $name]} {
        lappend members(diodes) $name
    } else {
        lappend members(gates) $name
    }
    if {[string match $spares(prefix)${close_cluster}_* $name]} {
        set cell [$inst getBBox]
        if {$box eq ""} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
        }
    }
}
set total [llength [concat {*}[lmap kind $kinds { set members($kind) }]]]
if {$total == 0} {
    puts "SPARE IMAGE ERROR: no cell named $spares(prefix)* in $::env(SPARE_DEF)"
    exit 1
}
if {$box eq ""} {
    puts "SPARE IMAGE ERROR: no cluster $close_cluster in $::env(SPARE_DEF)"
    exit 1
}

# The close view takes in the neighbouring rows on every side.
set margin 14.0
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
    [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]

# Each kind takes its own highlight group, so its own colour.
set highlight "gui::clear_highlights -1\n"
set group 0
foreach kind $kinds {
    foreach name $members($kind) {
        append highlight "gui::highlight_inst \{$name\} $group\n"
    }
    incr group
}

set suffix [expr {[info exists ::env(SPARE_IMAGE_SUFFIX)] ? $::env(SPARE_IMAGE_SUFFIX) : ""}]
set whole [file normalize $::env(SPARE_IMAGE_DIR)/spares_routed$suffix.png]
set close [file normalize $::env(SPARE_IMAGE_DIR)/spares_close$suffix.png]
# Wires would hide the cells, in the whole view and in the close one, and so would fill.
set script $highlight
foreach nets {Signal Clock Reset {Tie off} Power Ground} {
    append script "gui::set_display_controls \{Nets/$nets\} visible false\n"
}
append script "gui::set_display_controls \{Instances/Physical/*\} visible false\n"
append script "gui::fit\nsave_image -resolution 0.9 $whole\n"
append script "save_image -area {$area} -resolution 0.025 $close\n"
gui::show $script false
foreach kind $kinds {
    puts "spare image: [llength $members($kind)] $kind"
}
puts "spare image: $total cells highlighted, close view of $close_cluster at {$area} um"
