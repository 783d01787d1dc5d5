# Abstract of the routed block for the level above

source flow/common.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]

load_stage 12_finish 0
write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
