# Picture of the ECO layout with the added cells highlighted, whole block and a close view

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(ECO_DEF)

set added {}
set report [open $::env(ECO_CHANGES)]
# Fields are split on white space, not read as a Tcl list, which would drop the escapes in the names.
while {[gets $report line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "added"} {
        lappend added [lindex $fields 1]
    }
}
close $report

# bounding box of the added cells, widened for the close view
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "ECO IMAGE ERROR: no cell $name"
        exit 1
    }
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
}
set margin 40.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

set whole [file normalize doc/images/eco_routed.png]
set close [file normalize doc/images/eco_close.png]
set select {}
foreach name $added {
    append select "gui::highlight_inst \{$name\} 0\n"
}
set script "gui::clear_highlights -1\n${select}gui::fit\nsave_image -resolution 3.2 $whole\n"
append script "save_image -area {$area} -resolution 0.3 $close\n"
gui::show $script false
puts "eco image: [llength $added] cells highlighted"
