# Bad input for the clock report: a tree with the first ring macro's clock four delay cells late

source flow/common.tcl
load_stage 8_detail_place
set_routing_layers -signal $place(signal_layers)
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.1

set block [ord::get_db_block]
set rings {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ring_master} {
        lappend rings [$inst getName]
    }
}
if {![llength $rings]} {
    fail "no ring macro in the layout"
}
set sram [$block findInst [lindex [lsort $rings] 0]]
set clock_pin [$sram findITerm A_CLK]
set feed [$clock_pin getNet]
$clock_pin disconnect
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$sram getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block $delay_cell late_clock_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    set feed [odb::dbNet_create $block late_clock_net_$index]
    [$cell findITerm X] connect $feed
}
$clock_pin connect $feed
detailed_placement
write_def $::env(CLOCK_FAULT_DEF)
