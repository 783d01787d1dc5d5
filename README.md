# Butterwort-TR

Butterwort-TR is the timing recovery block of a DVD/CD read channel. It takes
two 8-bit AFE samples per 115 MHz adc_clk cycle, equalizes them, keeps 8,192
samples in a sample ring for replay after defects, interpolates the stream at
the symbol instants of a Mueller-Muller timing loop, slices RLL(2,10)
channel bits and hands them to the decoder in 32-bit words through an
asynchronous FIFO. It is one flat level, `butterwort_tr`, in IHP SG13G2 with
six SRAM macros; a register ring on ring_clk configures it.

![Placed trial layout](doc/images/placed_trial.png)

The picture is the trial placement (run trial_taps13), drawn by
`make layout-image`: the four sample-ring banks north and south of the
central corridor, the two FIFO banks stacked at the east edge, the power
grid's Metal5 and TopMetal1 stripes.

## Status

The trial netlist is done: specification, protocol models, reference model,
full RTL, testbench, constraints and the flow through detailed placement,
with CI. The clock trees, routing, GDS and the full sign-off run are not
done, and the RTL is not frozen. The design is **not signed off**.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, DVD 8x workload | 209 Mb/s | 209.30 Mb/s | bench test=workload, bcd82a5 |
| bit errors after lock, workload | 0 | 0 | bench test=workload, bcd82a5 |
| loop delay | 9 cycles | 7 cycles | unit loop_delay_tb, 32cb7f5 |
| top-level bench runs | 12 pass | 12 pass, 4.1 s | make bench, bcd82a5 |
| equalizer taps | 7 to 13 | 13 | trial_taps13, bcd82a5 |
| placed cells | about 31,000 | 27,912 | placement_fix, 49596a3 |
| synthesized logic cells | 93,000 at most | 23,544 | placement_fix, 49596a3 |
| utilization at first placement | 53% | 53.41% | placement_fix, 49596a3 |
| outline (core) | 1.5:1 | 1700.64 x 1134.00 um, 1.929 mm2 | trial_taps13, bcd82a5 |
| adc_clk slack at placement | -0.43 ns or better | +0.479 ns (TNS 0) | placement_fix, 49596a3 |
| dec_clk slack at placement | met | +2.496 ns | placement_fix, 49596a3 |
| ring_clk slack at placement | met | +5.169 ns | placement_fix, 49596a3 |
| scan_clk slack at placement | met | +4.835 ns | placement_fix, 49596a3 |
| setup and hold, both modes, routed | met | not run | - |
| insertion delay, adc_clk and dec_clk | 2.7 ns | not run | - |
| skew within a domain | 0.6 ns | not run | - |
| hold buffers | below 8% of cell area | not run | - |
| static IR drop | 3% | not run | - |

Placed timing is at the slow corner (1.08 V, 125 C) with OCV 5%, clock
uncertainty, scan flops and clock gates in, and ideal clocks. The design is
one flat level, so flat timing across a hierarchy does not arise.

Open, in the order they will be taken: clock trees, hold repair, routing, GDS, the
full sign-off run in both modes, the project's own scripts for insertion
delay, skew, hold-buffer area, scan shift and the four-state reset check,
and RTL freeze. runs/ holds the table of runs and a record of each.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit benches, the reference model's self-test, `signoff run
signoff/butterwort_tr.toml --only lock,design,bench,mutants`, synthesis
through detailed placement, the floorplan and scan check (and its failure on
a bad input), the equivalence proof of the placed netlist, and the early
sign-off run on the placed DEF. Other targets: `make bench`, `make unit`,
`make place`, `make cases` (regenerates tests/cases from the reference
model), `make model` (the two Murphi models, outside CI), `make
layout-image`.

Required tools: the machine's `signoff` command (the project's sign-off),
Verilator, OpenROAD, Python 3 with NumPy, rumur for `make model`, the IHP
SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | design specification (plan.rst), interface specification, design review table, protocol models |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and its runs |
| tests/ | unit benches, the case generator and the generated cases |
| model/ | bit-exact reference model, channel stimulus, Murphi models |
| constraints/ | SDC for the func and shift modes, and the flow's SDC |
| flow/ | layout stages and settings, the frozen outline |
| scripts/ | CI steps, floorplan check, layout picture |
| tools/ | everything that names the tools |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and run records |
