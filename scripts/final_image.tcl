# Picture of the routed layout

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/12_finish.def

set image [file normalize $build_dir/final.png]
set small [file normalize $build_dir/final_small.png]
gui::show "gui::fit; save_image -resolution 1.5 $image; save_image -resolution 3.2 $small" false
