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
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in

set lib_words {}
foreach library $libraries {
    lappend lib_words --lib $library
}
exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out \
    --findings $work/in/findings.txt -o $work/in/reference.v {*}$rtl_files 2> $work/reference.log

# netlist copy without the scan outputs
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
set copy [open $work/in/netlist.v w]
puts -nonewline $copy $text
close $copy

file copy -force [file join $synth_dir hints] $work/in/hints

# An x in the RTL may take any value where the findings name one.
set golden_x free
set findings [open $work/in/findings.txt]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

set template [open [file join [file dirname [info script]] job.yaml.in]]
set job [read $template]
close $template
set job [string map [list @TOP@ $top @LIBERTY@ [join [lmap lib $libraries { format '%s' $lib }] ", "] \
    @GOLDEN_X@ $golden_x @CLOCKS@ [join [lmap clock $clocks { format '%s' $clock }] ", "] \
    @THREADS@ $threads] $job]
set out [open $work/job.yaml w]
puts -nonewline $out $job
close $out

# Only exit 0 is a proof; 2 is no answer, which fails as well.
cd $work
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    puts "equivalence: not proved (eqcheck exit $code); see $work/eqcheck.log"
    exit 1
}
puts "equivalence: proved"
