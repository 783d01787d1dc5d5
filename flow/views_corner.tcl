# Timing model and parasitics of the routed block at one corner, functional mode

source flow/common.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set view_corner $::env(VIEW_CORNER)
# typical corner, not used by the layout stages
set sram_corner(typ_1p20V_25C) typ_1p20V_25C
file mkdir $views_dir/work

# One corner a session: with several loaded, every model gets the slow corner's clock-to-output.
set ::clock_tree_built 1
load_stage 12_finish 0 [list $view_corner]

# The model would count the ports' driving cell into every arc, so the mode's SDC is read without it.
set source [open constraints/func.sdc]
set flow_sdc $views_dir/work/func_model_$view_corner.sdc
set model_sdc [open $flow_sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $model_sdc $line
    }
}
close $source
close $model_sdc
read_constraints

# parasitics
# The platform's rules hold a single model, so the parasitics are nominal at every corner.
set spef $views_dir/${design_top}_$view_corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# timing model
# The model drops exceptions given with -to or -through, with a warning. In the functional mode these bound
# crossings between registers, which the model does not hold, and the reset ports keep their own bound.
write_timing_model -corner $view_corner -library_name ${design_top}_$view_corner -cell_name $design_top \
    $views_dir/${design_top}_$view_corner.lib
