# Constraints of one mode as the routed block is timed, with the port budgets resolved to pins

source flow/common.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set view_mode $::env(VIEW_MODE)

set ::clock_tree_built 1
load_stage 12_finish 0 $timing_corners
set flow_sdc constraints/$view_mode.sdc
read_constraints

set written $views_dir/work/${design_top}_$view_mode.sdc
file mkdir [file dirname $written]
write_sdc $written

# write_sdc names the slow library in every set_driving_cell, which a session at another corner lacks.
set source [open $written]
set text [read $source]
close $source
set sdc [open $views_dir/${design_top}_$view_mode.sdc w]
puts -nonewline $sdc [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1}]
close $sdc
