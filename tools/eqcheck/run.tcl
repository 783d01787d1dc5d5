# Equivalence of a netlist with the RTL, run as tclsh tools/eqcheck/run.tcl TOP NETLIST SYNTH_DIR WORK_DIR THREADS RTL_FILES..

lassign $argv top netlist synth_dir work_dir threads
set rtl_files [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set sram_masters [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) :
    {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}}]
foreach master $sram_masters {
    lappend libraries $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set clocks {adc_clk dec_clk ring_clk scan_clk}

# The checker refuses paths through links and inputs beside the job, so it runs in the real folder
# with its inputs one folder below.
file mkdir $work_dir
set work [exec realpath $work_dir]
file delete -force $work/in $work/proof $work/views $work/test_logic
file mkdir $work/in

set lib_words {}
foreach library $libraries {
    lappend lib_words --lib $library
}

# one eqcheck job in its own folder; only exit 0 is a proof, and 2 is no answer, which fails as well
proc prove {name folder golden golden_boxes candidate tops clock_list constants hints golden_x} {
    global libraries threads
    file delete -force $folder
    file mkdir $folder/in
    file copy $golden $folder/in/reference.v
    file copy $golden_boxes $folder/in/reference.v.boxes
    file copy $candidate $folder/in/netlist.v
    if {$hints ne ""} {
        file copy $hints $folder/in/hints
    }
    set template [open [file join [file dirname [info script]] job.yaml.in]]
    set job [read $template]
    close $template
    set job [string map [list @TOP@ $tops @LIBERTY@ [join [lmap lib $libraries { format '%s' $lib }] ", "] \
        @GOLDEN_X@ $golden_x @CLOCKS@ [join [lmap clock $clock_list { format '%s' $clock }] ", "] \
        @CONSTANTS@ $constants @HINTS@ [expr {$hints eq "" ? "" : "hints: \['in/hints'\]\n"}] \
        @THREADS@ $threads] $job]
    set out [open $folder/job.yaml w]
    puts -nonewline $out $job
    close $out
    set here [pwd]
    cd $folder
    set failed [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
    cd $here
    if {$failed} {
        set code [lindex [dict get $options -errorcode] end]
        puts "equivalence: $name not proved (eqcheck exit $code); see $folder/eqcheck.log"
        exit 1
    }
    puts "equivalence: $name proved"
}

# netlist copy without the scan outputs
proc without_scan_out {netlist copy_path} {
    set source [open $netlist]
    set text [read $source]
    close $source
    set header_end [string first ");" $text]
    set ports [lmap port [split [string range $text 0 [expr {$header_end - 1}]] ,] {
        if {[string trim $port] eq "scan_out"} continue
        set port
    }]
    set text "[join $ports ,][string range $text $header_end end]"
    regsub -line {^\s*output\s+\[7:0\]\s+scan_out;} $text { wire [7:0] scan_out;} text
    set copy [open $copy_path w]
    puts -nonewline $copy $text
    close $copy
}

# An x in the RTL may take any value where the findings name one.
proc golden_x {findings_path} {
    set findings [open $findings_path]
    set mode free
    foreach line [split [read $findings] \n] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            set mode dont_care
        }
    }
    close $findings
    return $mode
}

# The gating views stand in for the RTL files of the same name in the reference, when given.
set views [expr {[info exists ::env(GATING_VIEWS)] ? $::env(GATING_VIEWS) : ""}]
set reference_files [lmap file $rtl_files {
    set view [lsearch -inline -glob $views */[file tail $file]]
    expr {$view eq "" ? $file : $view}
}]

exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out \
    --findings $work/in/findings.txt -o $work/in/reference.v {*}$reference_files 2> $work/reference.log
without_scan_out $netlist $work/in/netlist.v
set x_mode [golden_x $work/in/findings.txt]

if {$views eq ""} {
    prove "of the netlist with the RTL" $work/proof $work/in/reference.v $work/in/reference.v.boxes \
        $work/in/netlist.v $top $clocks "{scan_en: 0}" [file join $synth_dir hints] $x_mode
    exit 0
}

# With gating views the netlist is proved in three steps. Each view equals its RTL module while
# scan_mode is low. The netlist's functional copy, in which the restored test-mode muxes are wires,
# equals the views with the synthesis hints. The netlist equals that copy while scan_en and scan_mode
# are low.
foreach view $views {
    set module [file rootname [file tail $view]]
    set rtl [lsearch -inline -glob $rtl_files */$module.sv]
    exec gatesyn ref --top $module {*}$lib_words -o $work/in/$module.rtl.v $rtl 2> $work/$module.ref.log
    exec gatesyn --top $module {*}$lib_words -o $work/in/$module.view.v $view > $work/$module.view.log 2>@1
    set ports [exec gatesyn ports --top $module $rtl 2> /dev/null]
    set module_clocks [lmap {match name} [regexp -all -inline {"(clk\w*)": \{ "direction": "input"} $ports] {
        set name
    }]
    prove "of the $module view with the RTL module, scan_mode low" $work/$module $work/in/$module.rtl.v \
        $work/in/$module.rtl.v.boxes $work/in/$module.view.v $module $module_clocks "{scan_mode: 0}" "" free
}

exec python3 scripts/restore_test_logic.py --functional $netlist $work/in/functional_full.v > $work/functional.log
without_scan_out $work/in/functional_full.v $work/in/functional.v
prove "of the functional copy with the gating views" $work/views $work/in/reference.v \
    $work/in/reference.v.boxes $work/in/functional.v $top $clocks "{scan_en: 0}" \
    [file join $synth_dir hints] $x_mode
prove "of the netlist with its functional copy, scan_mode low" $work/test_logic $work/in/functional.v \
    $work/in/reference.v.boxes $work/in/netlist.v $top $clocks "{scan_en: 0, scan_mode: 0}" "" free
