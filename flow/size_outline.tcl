# Sizes a core from the synthesized netlist for the outline's utilization and aspect, and prints it. Each
# outline's settings file holds its frozen core; this shows what the current netlist would ask for.

source flow/common.tcl

read_libraries
read_verilog $synth_netlist
link_design $design_top

set scan_twin [dict create {*}$scan(flops)]
set db [ord::get_db]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

set stdcell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $name]}]
        continue
    }
    if {[dict exists $scan_twin $name]} {
        set name [dict get $scan_twin $name]
    }
    set stdcell_area [expr {$stdcell_area + [master_area $name]}]
}

set core_area [expr {($stdcell_area + $macro_area) / $floorplan(utilization)}]
set width [expr {sqrt($core_area * $floorplan(aspect))}]
set width [expr {ceil($width / $floorplan(site_width)) * $floorplan(site_width)}]
set height [expr {$core_area / $width}]
set height [expr {ceil($height / $floorplan(row_height)) * $floorplan(row_height)}]

puts [format "standard cells with scan flops %.0f um2, macros %.0f um2, at %.1f%% of the core" \
    $stdcell_area $macro_area [expr {100 * $floorplan(utilization)}]]
puts [format "settings of outline %s: core %.2f x %.2f um" $outline(name) $outline(core_width) $outline(core_height)]
puts [format "core %.2f x %.2f um, %.3f mm2" $width $height [expr {$width * $height / 1e6}]]
