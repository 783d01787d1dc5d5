# Pictures of an ECO's routed layout: the spare cells it uses and the nets it rerouted, whole block and
# one cluster

source flow/settings.tcl
source scripts/spare_table.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(ECO_IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set close_cluster $::env(ECO_IMAGE_CLUSTER)

# used spare cells, and the nets of those in the close view's cluster
set used {}
set close_nets {}
foreach table $::env(ECO_IMAGE_TABLES) {
    foreach row [read_spare_table $table] {
        lassign $row signal instance pin net
        if {![string match $spares(prefix)* $instance]} continue
        if {[$block findInst $instance] eq "NULL"} {
            puts "ECO IMAGE ERROR: $table names $instance, which is not in $::env(ECO_IMAGE_DEF)"
            exit 1
        }
        dict set used $instance 1
        if {[string match $spares(prefix)${close_cluster}_* $instance]} {
            dict set close_nets [string map {\[ \\\[ \] \\\]} $net] 1
        }
    }
}
if {![dict size $used]} {
    puts "ECO IMAGE ERROR: no spare cell in $::env(ECO_IMAGE_TABLES)"
    exit 1
}

# rerouted nets, one a line as the DEF names them
set rerouted {}
set source [open $::env(ECO_IMAGE_NETS)]
while {[gets $source name] >= 0} {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} {
        puts "ECO IMAGE ERROR: net $name is not in $::env(ECO_IMAGE_DEF)"
        exit 1
    }
    lappend rerouted $name
}
close $source

# bounding box of every cluster, and the close view's unused spares
set boxes {}
set close_unused {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^$spares(prefix)(r\\d+c\\d+)_" $name -> cluster]} continue
    if {$cluster eq $close_cluster && ![dict exists $used $name]} {
        lappend close_unused $name
    }
    set cell [$inst getBBox]
    if {![dict exists $boxes $cluster]} {
        dict set boxes $cluster [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
        lassign [dict get $boxes $cluster] x0 y0 x1 y1
        dict set boxes $cluster [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
            [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
}
if {![dict exists $boxes $close_cluster]} {
    puts "ECO IMAGE ERROR: no cluster $close_cluster in $::env(ECO_IMAGE_DEF)"
    exit 1
}

# The close view reaches far enough to show where the cluster's nets leave it.
set margin 30.0
lassign [dict get $boxes $close_cluster] x0 y0 x1 y1
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
    [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]

# Used cells take one highlight group, rerouted nets another and the cluster's unused spares a third, so
# each has its own colour. The clusters that hold used cells are named beside them.
set whole_highlight "gui::clear_highlights -1\n"
foreach name [dict keys $used] {
    append whole_highlight "gui::highlight_inst \{$name\} 0\n"
}
foreach name $rerouted {
    append whole_highlight "gui::highlight_net \{$name\} 1\n"
}
set clusters [lsort -unique [lmap name [dict keys $used] { regsub "^$spares(prefix)(r\\d+c\\d+)_.*" $name {\1} }]]
foreach cluster $clusters {
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    append whole_highlight "gui::add_label [expr {$x1 / double($dbu) + 4}] [expr {($y0 + $y1) / 2.0 / $dbu}] $cluster \
        \{left center\} white 24\n"
}
set close_highlight "gui::clear_highlights -1\ngui::clear_labels\n"
foreach name [dict keys $used] {
    if {[string match $spares(prefix)${close_cluster}_* $name]} {
        append close_highlight "gui::highlight_inst \{$name\} 0\n"
    }
}
foreach name [dict keys $close_nets] {
    append close_highlight "gui::highlight_net \{$name\} 1\n"
}
foreach name $close_unused {
    append close_highlight "gui::highlight_inst \{$name\} 2\n"
}

set whole [file normalize $::env(ECO_IMAGE_DIR)/eco_spares.png]
set close [file normalize $::env(ECO_IMAGE_DIR)/eco_spares_close.png]
# Other wires and fill would hide the highlights, in the whole view and in the close one.
set script $whole_highlight
foreach nets {Signal Clock Reset {Tie off} Power Ground} {
    append script "gui::set_display_controls \{Nets/$nets\} visible false\n"
}
append script "gui::set_display_controls \{Instances/Physical/*\} visible false\n"
append script "gui::fit\nsave_image -resolution 0.9 $whole\n"
append script $close_highlight
append script "save_image -area {$area} -resolution 0.03 $close\n"
gui::show $script false
puts "eco image: [dict size $used] used spare cells in [join $clusters {, }], [llength $rerouted] rerouted nets highlighted"
puts "eco image: close view of $close_cluster at {$area} um, [dict size $close_nets] nets of its used cells"
