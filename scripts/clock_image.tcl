# Picture of the routed layout with the clock trees, the clock gates and the flops behind the inferred
# gates highlighted

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(CLOCK_IMAGE_DEF)

set block [ord::get_db_block]

# tree buffers, gates, and the flops behind inferred gates
set kinds {buffers gates gated_flops}
foreach kind $kinds {
    set members($kind) {}
}
set inferred_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* $name]} {
        lappend members(buffers) $name
    } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend members(gates) $name
        if {![string match *_gate.u_cell $name]} {
            lappend inferred_nets [[$inst findITerm GCLK] getNet]
        }
    }
}

# Below each inferred gate the tree builder puts a root buffer, so the flops hang one net further down.
set gated_nets $inferred_nets
foreach net $inferred_nets {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            lappend gated_nets [[$inst findITerm X] getNet]
        }
    }
}
foreach net $gated_nets {
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            lappend members(gated_flops) [[$load getInst] getName]
        }
    }
}
if {![llength $members(buffers)] || ![llength $members(gates)]} {
    puts "CLOCK IMAGE ERROR: no tree buffer or no clock gate in $::env(CLOCK_IMAGE_DEF)"
    exit 1
}

set script "gui::clear_highlights -1\n"
set group 0
foreach kind $kinds {
    foreach name $members($kind) {
        append script "gui::highlight_inst \{$name\} $group\n"
    }
    incr group
}
foreach nets {Signal Reset {Tie off} Power Ground} {
    append script "gui::set_display_controls \{Nets/$nets\} visible false\n"
}
append script "gui::set_display_controls \{Instances/Physical/*\} visible false\n"
set image [file normalize $::env(CLOCK_IMAGE)]
append script "gui::fit\nsave_image -resolution 0.9 $image\n"
gui::show $script false
foreach kind $kinds {
    puts "clock image: [llength $members($kind)] $kind"
}
