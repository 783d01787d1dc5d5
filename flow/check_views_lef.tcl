# Read-back check of the block's abstract against the final layout

source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views_dir/$design_top.lef"}]
set final_def $build_dir/12_finish.def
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

# die and pins of the final layout
set die {}
set def_dbu 0
set layout_pins {}
set def [open $final_def]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
        continue
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {[regexp {^PINS \d+} $line]} {
        while {[gets $def line] >= 0 && ![string match "END PINS*" $line]} {
            if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
                lappend layout_pins $name
            }
        }
        break
    }
}
close $def
if {$def_dbu == 0 || [llength $die] != 2 || [llength $layout_pins] == 0} {
    puts "FAIL  no die or pins found in $final_def"
    exit 1
}

read_lef $tech_lef
if {[catch {read_lef $lef} message]} {
    puts "FAIL  $lef does not read: $message"
    exit 1
}

# the abstract's own library, as opposed to the technology's
set library ""
foreach candidate [[ord::get_db] getLibs] {
    if {[$candidate getName] eq [file rootname [file tail $lef]]} {
        set library $candidate
    }
}
if {$library eq ""} {
    puts "FAIL  no library from $lef"
    exit 1
}
set masters [$library getMasters]
verdict [expr {[llength $masters] == 1}] "[llength $masters] cell in the abstract, 1 expected"
set master [lindex $masters 0]
verdict [expr {[$master getName] eq $design_top && [$master getType] eq "BLOCK"}] \
    "cell [$master getName] of class [$master getType]"

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
lassign $die die_width die_height
set die_width [expr {$die_width / double($def_dbu)}]
set die_height [expr {$die_height / double($def_dbu)}]
verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

# pins
set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
set missing {}
foreach name $layout_pins {
    if {$name ni $lef_pins} {
        lappend missing $name
    }
}
set extra {}
foreach name $lef_pins {
    if {$name ni $layout_pins} {
        lappend extra $name
    }
}
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $lef_pins] pins, [llength $layout_pins] in the layout; missing {$missing}, extra {$extra}"

set signal_layers [list $pins(vertical_layer) $pins(horizontal_layer)]
set supply_layer TopMetal1
set width_dbu [$master getWidth]
set height_dbu [$master getHeight]
set misplaced {}
foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set shapes 0
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$supply ? $layer ne $supply_layer : $layer ni $signal_layers} {
                lappend misplaced "[$mterm getName] on $layer"
                continue
            }
            incr shapes
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width_dbu || [$box yMax] == $height_dbu} {
                set on_edge 1
            }
        }
    }
    if {$shapes == 0} {
        lappend misplaced "[$mterm getName] without shapes"
    } elseif {!$supply && !$on_edge} {
        lappend misplaced "[$mterm getName] off the edge"
    }
}
verdict [expr {[llength $misplaced] == 0}] \
    "signal pins on [join $signal_layers { or }] at the edge, supply pins on $supply_layer; faults {[lrange $misplaced 0 9]}"

foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    verdict [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type}] "supply pin $name of type $type"
}

# Every metal up to the top supply layer is blocked over the whole die.
set blocked {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width_dbu && [$box yMax] >= $height_dbu} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set open {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $blocked} {
        lappend open $layer
    }
}
verdict [expr {[llength $open] == 0}] "obstructions over the die on Metal1 to TopMetal1; open {$open}"

if {$failures} {
    puts "views abstract: $failures failed"
    exit 1
}
puts "views abstract: all passed"
