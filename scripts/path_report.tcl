# Worst paths of each clock as JSON for scripts/path_classes.py, one corner a session

source flow/settings.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
    return $::env($name)
}

set def [need PATHS_DEF]
set spef [need PATHS_SPEF]
set path_corner [need PATHS_CORNER]
set mode [need PATHS_MODE]
set delay [need PATHS_DELAY]
set count [need PATHS_COUNT]
set out [need PATHS_OUT]
file mkdir $out

# the typical corner, which the layout stages do not use
set sram_corner(typ_1p20V_25C) typ_1p20V_25C
# The platform's cell views, which sign-off reads too, unless PATHS_CELL_VIEWS is "kit" (the views that
# the layout stages read)
set cell_views [expr {[info exists ::env(PATHS_CELL_VIEWS)] ? $::env(PATHS_CELL_VIEWS) : "platform"}]
set cell_dir [expr {$cell_views eq "kit" ? "$kit_ref/sg13g2_stdcell/lib" : "$platform_dir/lib"}]
set libraries [list $cell_dir/sg13g2_stdcell_$path_corner.lib]
foreach master $sram_masters {
    lappend libraries $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($path_corner).lib
}
foreach file [list $def {*}[expr {$spef eq "placement" ? {} : [list $spef]}] $tech_lef $cell_lef {*}$libraries constraints/$mode.sdc] {
    if {![file readable $file]} {
        puts "FAIL  missing input $file"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $def
# Before the clock trees, PATHS_SPEF=placement times the layout with ideal clocks, as the placement stages do.
set ::clock_tree_built [expr {$spef ne "placement"}]
read_sdc constraints/$mode.sdc
if {$spef eq "placement"} {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $place(signal_layers)
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# The worst path to each of the worst endpoints of a clock, setup or hold, registers and ports alike;
# with PATHS_SLACK_MAX, only endpoints at or below that slack (ns).
set slack_limit {}
if {[info exists ::env(PATHS_SLACK_MAX)] && $::env(PATHS_SLACK_MAX) ne ""} {
    set slack_limit [list -slack_max $::env(PATHS_SLACK_MAX)]
}
# With PATHS_TO_GATES, the worst paths into the enables of the clock gates instead, all clocks together.
if {[info exists ::env(PATHS_TO_GATES)] && $::env(PATHS_TO_GATES) ne ""} {
    set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
    if {[llength $gate_pins] == 0} {
        puts "path report: no clock gate in $def"
        exit 1
    }
    suppress_message STA 1010
    set file $out/${mode}_${path_corner}_${delay}_gates.json
    sta::redirect_file_begin $file
    report_checks -path_delay $delay -to $gate_pins -group_path_count $count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format json -fields {capacitance slew fanout}
    sta::redirect_file_end
    puts "paths $mode $path_corner $delay gates: $file"
    puts "path report: done"
    exit 0
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set file $out/${mode}_${path_corner}_${delay}_$name.json
    # The timer's own messages would break the JSON: clocks of no common period are expected here.
    suppress_message STA 1010
    sta::redirect_file_begin $file
    report_checks -path_delay $delay -to $clock -group_path_count $count -endpoint_path_count 1 {*}$slack_limit \
        -unique_paths_to_endpoint -format json -fields {capacitance slew fanout}
    sta::redirect_file_end
    puts "paths $mode $path_corner $delay $name: $file"
}
puts "path report: done"
