# Butterwort-TR

Butterwort-TR is the timing recovery block of a DVD/CD read channel. It takes
two 8-bit AFE samples per 115 MHz adc_clk cycle, equalizes them, keeps 8,192
samples in a sample ring for replay after defects, interpolates the stream at
the symbol instants of a Mueller-Muller timing loop, slices RLL(2,10)
channel bits and hands them to the decoder in 32-bit words through an
asynchronous FIFO. It is one flat level, `butterwort_tr`, in IHP SG13G2 with
six SRAM macros; a register ring on ring_clk configures it.

![Routed layout](doc/images/routed.png)

The routed block (run signoff_first_pass), drawn by `make final-image`: the
four sample-ring banks north and south of the central corridor that holds
the ring controller, Farrow filter, interpolators and loop, the two FIFO
banks stacked at the east edge, the equalizer along the west edge.

## Status

The first full pass is done and **signed off**: `make signoff` on commit
250c974 ended in SIGNOFF PASS (29 checks, both modes, three corners), and
every one of the project's own checks passed on the same layout (run
signoff_first_pass). The RTL is frozen. `make views` writes the hand-off
views (GDS, abstract LEF, Liberty and SPEF at three corners, netlist, SDC
of each mode) and reads them back.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup and hold, func and shift, every corner | met | setup +1.04 ns, hold +0.03 ns (worst) | signoff_first_pass, 250c974 |
| throughput, DVD 8x workload | 209 Mb/s | 209.30 Mb/s | signoff_first_pass, 250c974 |
| bit errors after lock, workload | 0 | 0 | signoff_first_pass, 250c974 |
| loop delay | 9 cycles | 7 cycles | unit loop_delay_tb, 250c974 |
| insertion delay, adc_clk / dec_clk, slow | 2.7 ns | 1.71 / 1.63 ns | make clock-report, 250c974 |
| skew within a domain, SRAM pins included | 0.6 ns | 0.19 ns (adc_clk, slow) | make clock-report, 250c974 |
| port registers about their mean | 300 ps | 0.15 ns (port_skew) | signoff_first_pass, 250c974 |
| hold buffers | below 8% of cell area | 0.81% (265 cells) | make hold-buffers, 250c974 |
| static IR drop per rail | 3% | 0.06% | signoff_first_pass, 250c974 |
| utilization at first placement | 53% | 53.40% | signoff_first_pass, 250c974 |
| scan shift, eight chains | every chain intact | 8 of 8 | make scan-shift, 250c974 |
| no control output X after each reset | none | none (RTL, synthesized, routed) | make reset-x, 250c974 |
| placed cells | about 31,000 | 27,872 placed, 28,860 final | signoff_first_pass, 250c974 |
| equalizer taps | 7 to 13 | 13 | trial_taps13 |
| synthesized cells | 93,000 at most | 24,301 (23,531 logic) | signoff_first_pass, 250c974 |
| coverage, lines / branches | 90% | 97.7% / 96.0% | signoff_first_pass, 250c974 |
| mutants, all / control | 85% / 70% | 93% / 95% | signoff_first_pass, 250c974 |

Timing is signed off at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners with extracted parasitics, OCV 5% and the
specification's clock uncertainty. The design is one flat level, so flat
timing across a hierarchy does not arise. The placed cell count stays below
the planned 31,000 at the largest tap count allowed; the design is neither
padded nor cut to reach the estimate.

## RTL freeze

The RTL is frozen at commit aa3f499. Later changes need a reason from a
report, a review or a failing test.

| figure | value |
|---|---|
| die | 1723.68 x 1156.68 um, 1.994 mm2 |
| core | 1700.64 x 1134.00 um, 1.929 mm2 (53% of it filled by cells and macros at first placement) |
| synthesized cells | 24,301, of them 23,531 logic cells |
| placed cells (after placement repair) | 27,872 |
| final cells (after clock trees, hold repair and routing, no fill) | 28,860 |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit benches, the reference model's self-test, `signoff run
signoff/butterwort_tr.toml --only lock,design,bench,coverage,mutants`,
synthesis through detailed placement, the floorplan and scan check (and its
failure on a bad input), the equivalence proof of the placed netlist, and
the early sign-off run on the placed DEF.

`make signoff` (outside CI, about 40 minutes) rebuilds the layout to GDS,
runs the project's own checks (`make checks`: insertion delay and skew,
hold buffers by class, scan shift, four-state reset) and then the whole
sign-off run. Other targets: `make bench`, `make unit`, `make place`,
`make gds`, `make views`, `make cases` (regenerates tests/cases from the reference
model), `make model` (the two Murphi models), `make checks-fault` (each own
check on its bad input).

Required tools: the machine's `signoff` command (the project's sign-off),
Verilator, OpenROAD, KLayout, Python 3 with NumPy, rumur for `make model`,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

The port-register spread of each clock is judged by the sign-off run's
clocks check (figure port_skew_ns), so the project's clock report does not
repeat it.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | design specification (plan.rst), interface specification, integration notes, design review table, verification plan, protocol models |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and its runs |
| tests/ | unit benches, gate-level benches, the case generator and the generated cases |
| model/ | bit-exact reference model, channel stimulus, Murphi models |
| constraints/ | SDC for the func and shift modes, and the flow's SDC |
| flow/ | layout stages and settings, the frozen outline |
| scripts/ | CI steps, floorplan check, own checks, GDS stream, pictures |
| tools/ | everything that names the tools |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | table of runs, run records, sign-off record |
