# Picture of the placed layout

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/8_detail_place.def

set image [file normalize $build_dir/layout.png]
set view {
    gui::fit
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Nets/Reset" visible false
    gui::set_display_controls "Nets/Tie off" visible false
}
# The picture is drawn in a window of its own, which the session opens without showing it.
set small [file normalize $build_dir/layout_small.png]
gui::show "$view; save_image -resolution 1.5 $image; save_image -resolution 3.2 $small" false
