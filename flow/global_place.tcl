# Global placement of the scan netlist

source flow/common.tcl
load_stage 5_scan_swap

set_routing_layers -signal $place(signal_layers)

# Partial placement blockages from the outline's settings, in um from the core's lower-left corner, each
# with the share of its area that cells may fill, so that routes keep their room at a crowded corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set blockages {}
foreach {x0 y0 x1 y1 share} [expr {[info exists place(blockages)] ? $place(blockages) : {}}] {
    set blockage [odb::dbBlockage_create $block \
        [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
        [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]]
    $blockage setMaxDensity $share
    lappend blockages $blockage
}

# The netlist stays as synthesized here, so that utilization is measured on it.
global_placement -timing_driven -density $place(density) -keep_resize_below_overflow 0

# The blockages steer global placement only: the spares and legalization see the rows as they are.
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

save_stage 6_global_place
