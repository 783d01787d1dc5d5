# Bad input for the clock report's slew limit: the built tree with its widest-spread buffer turned into
# a delay cell

source flow/common.tcl
load_stage 9_cts

set block [ord::get_db_block]
set weak [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set leaf ""
# the tree buffer whose loads spread widest, so that its wire loads the weak cell most
set leaf ""
set widest 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread > $widest} {
        set widest $spread
        set leaf $inst
    }
}
if {$leaf eq ""} {
    fail "no buffer in the tree"
}
puts "weak buffer: [$leaf getName] ([[$leaf getMaster] getName] to sg13g2_dlygate4sd3_1, loads over [expr {$widest / 1000.0}] um)"
$leaf swapMaster $weak
write_def $::env(CLOCK_FAULT_DEF)
