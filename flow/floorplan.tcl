# Die, core, rows and tracks from the outline's settings

source flow/common.tcl

set_thread_count $threads
read_libraries
read_verilog $synth_netlist
link_design $design_top
read_constraints

set core_llx $floorplan(margin_x)
set core_lly $floorplan(margin_y)
set core_urx [expr {$core_llx + $outline(core_width)}]
set core_ury [expr {$core_lly + $outline(core_height)}]
set die_urx [expr {$core_urx + $floorplan(margin_x)}]
set die_ury [expr {$core_ury + $floorplan(margin_y)}]

initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lassign $tracks($layer) x_pitch y_pitch
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset 0 -y_offset 0
}

# Synthesis shares one tie cell among all constant pins, mostly the SRAMs' unused ports. Each pin gets
# its own here, which placement then puts beside it.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

save_stage 1_floorplan
