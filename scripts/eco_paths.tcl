# Paths of a metal fix: every path into the D pins and out of the Q pins that the mapping table names,
# one corner and mode a session, as text for the run record
# environment: PATHS_DEF, PATHS_SPEF, PATHS_CORNER, PATHS_MODE, PATHS_DELAY, PATHS_MAP, PATHS_OUT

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
set map_file [need PATHS_MAP]
set out [need PATHS_OUT]

set libraries [list $platform_dir/lib/sg13g2_stdcell_$path_corner.lib]
foreach master $sram_masters {
    lappend libraries $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($path_corner).lib
}
foreach file [list $def $spef $map_file $tech_lef $cell_lef {*}$libraries constraints/$mode.sdc] {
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
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

# the flops whose D or Q the fix rewired
set ends {}
set starts {}
set source [open $map_file]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} continue
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 3] eq {signal instance pin net}} continue
    lassign [lrange $words end-2 end] instance pin net
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $instance]]
    if {[llength $cell] == 0} {
        puts "FAIL  $instance of the mapping table is not in the layout"
        exit 1
    }
    if {$pin eq "D"} {
        lappend ends [get_pins -of_objects $cell -filter "name == D"]
    } elseif {$pin eq "Q"} {
        lappend starts $cell
    }
}
close $source
if {[llength $ends] == 0} {
    puts "FAIL  no D pin in $map_file"
    exit 1
}

set report [open $out w]
puts $report [format "%-8s %-16s %-4s %8s  %-48s %s" mode corner path slack_ns startpoint endpoint]
proc write_paths {paths} {
    global report mode path_corner delay
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%-8s %-16s %-4s %8.3f  %-48s %s" $mode $path_corner $delay \
            [get_property $path slack] $start $end]
    }
}
foreach end $ends {
    write_paths [find_timing_paths -to $end -path_delay $delay -group_path_count 50 -endpoint_path_count 50 \
        -unique_paths_to_endpoint]
}
foreach start $starts {
    write_paths [find_timing_paths -from $start -path_delay $delay -group_path_count 10 -endpoint_path_count 1]
}
close $report
puts "eco paths: done"
