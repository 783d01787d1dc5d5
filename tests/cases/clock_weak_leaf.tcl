# Bad input for the clock report's slew limit: the built tree with one leaf buffer of eight flops
# turned into a buf_1

source flow/common.tcl
load_stage 9_cts

set block [ord::get_db_block]
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set leaf ""
set names {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
foreach name [lsort $names] {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    set flops 0
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 8} {
        set leaf $inst
        break
    }
}
if {$leaf eq ""} {
    fail "no leaf buffer of eight flops in the tree"
}
puts "weak leaf: [$leaf getName] ([[$leaf getMaster] getName] to sg13g2_buf_1)"
$leaf swapMaster $weak
write_def $::env(CLOCK_FAULT_DEF)
