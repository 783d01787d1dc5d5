# Scan flop swap

source flow/common.tcl
# The constraints name flops that are replaced here, so they come back with the next stage.
load_stage 4_power 0

set block [ord::get_db_block]
set db [ord::get_db]
set twin [dict create {*}$scan(flops)]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twin has two more pins, so each flop is made anew under its own name with its nets.
proc make_scan_twin {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    return $scan_flop
}

# Registers that the settings keep out of scan stay plain flops. Each must be found.
proc plain_register {name} {
    global scan
    foreach register $scan(plain_flops) {
        if {$name eq $register || [string match "$register\\\$*" $name] || [string match "$register\\\[*" $name]} {
            return $register
        }
    }
    return ""
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set register [plain_register [$inst getName]]
    if {$register ne "" && [dict exists $twin $name]} {
        dict lappend kept $register [$inst getName]
    } elseif {[dict exists $twin $name]} {
        set scan_flop [make_scan_twin $inst [$db findMaster [dict get $twin $name]]]
        [$scan_flop findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* $name] && $name ne "sg13g2_slgcp_1"} {
        fail "[$inst getName] is a $name, which has no scan twin"
    }
}
foreach register $scan(plain_flops) {
    if {![dict exists $kept $register]} {
        fail "register $register, which the settings keep out of scan, is no flop of the netlist"
    }
    puts "kept out of scan: [dict get $kept $register]"
}
global_connect

# Clock gates open in shift, so the test enable of every gate must be scan_en.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set test_enable [$inst findITerm SCE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
        }
    }
}
puts "scan flops: $swapped"

save_stage 5_scan_swap
