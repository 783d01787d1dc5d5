# Synthesis at the slow corner, run as gatesyn tools/synth.tcl OUT_DIR TOP THREADS RTL_FILES..

lassign $argv out_dir top threads
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the design's SRAM masters, from the design file by way of tools.mk
set sram_masters [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) :
    {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}}]

set_thread_count $threads

# libraries, standard cells first for the units; the cells' views are the flow platform's, which the
# layout and sign-off read too
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Wires come from the technology LEF. Without it the library's wire load model more than doubles the area.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Scan flops come in at layout, delay cells only with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold}

read_rtl -top $top {*}$rtl_files

# Registers keep their names and stored polarity for the register-by-register proofs.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating as the outline's settings give it, else as released. The standard outline's netlist is read
# from the gating views of the clock muxes and reset synchronizers, because gates are inferred only behind
# a clock that reaches its registers from a port through buffers, and only behind a reset without the
# scan_mode bypass (SEQ-011, "no enable can be taken", on the RTL as written).
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
    source $::env(SYNTH_SETTINGS)
}
if {[info exists gating(cell)]} {
    set gating_options [list -cells $gating(cell) -min_bits $gating(min_bits)]
    if {$gating(not_behind_gates)} {
        lappend gating_options -not_behind_gates
    }
    if {[llength $gating(except)]} {
        lappend gating_options -except $gating(except)
    }
    set_clock_gating {*}$gating_options
} else {
    set_clock_gating -cells sg13g2_slgcp_1
}

# implementation constraints
read_sdc -read_dir /opt/signoff constraints/flow.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt

# synthesized logic cells, buffers and ties aside
set logic_cells 0
set logic_area 0.0
set register_count 0
set macro_area 0.0
set stdcell_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set stdcell_area [expr {$stdcell_area + $area}]
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
        continue
    }
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match sg13g2_*df* $master]} {
        incr register_count
    }
}
set figures [open $out_dir/size.txt w]
puts $figures "logic_cells $logic_cells"
puts $figures "logic_area_um2 [format %.1f $logic_area]"
puts $figures "registers $register_count"
puts $figures "stdcell_area_um2 [format %.1f $stdcell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
close $figures
