# Loading and saving shared by the layout stages

source flow/settings.tcl

proc read_libraries {} {
    global tech_lef cell_lef cell_lib kit_ref sram_masters corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $kit_ref/sg13g2_sram/lef/$master.lef
    }
    read_liberty $cell_lib
    foreach master $sram_masters {
        read_liberty $kit_ref/sg13g2_sram/lib/${master}_$corner.lib
    }
}

# A constraint whose objects are missing is only a warning to the timer, so any warning fails the stage.
proc read_constraints {} {
    global flow_sdc platform_dir
    with_output_to_variable messages { read_sdc $flow_sdc }
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
        fail "a constraint in $flow_sdc matches nothing or does nothing"
    }
    source $platform_dir/setRC.tcl
}

proc load_stage {stage {constraints 1}} {
    global build_dir threads
    set_thread_count $threads
    read_libraries
    read_db $build_dir/$stage.odb
    if {$constraints} {
        read_constraints
    }
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Every supply pin on a supply net, and each supply net in one piece.
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "supply $net: $message"
        }
    }
}

proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}
