# Butterwort-TR

Butterwort-TR is the timing recovery block of a DVD/CD read channel. It takes
two 8-bit AFE samples per adc_clk cycle, equalizes them, keeps 8,192
samples in a sample ring for replay after defects, interpolates the stream at
the symbol instants of a Mueller-Muller timing loop, slices RLL(2,10)
channel bits and hands them to the decoder in 32-bit words through an
asynchronous FIFO. It is one flat level, `butterwort_tr`, in IHP SG13G2 with
six SRAM macros; a register ring on ring_clk configures it.

One RTL and one layout come in two speed grades: adc_clk at the
specification's 115 MHz (8.695 ns, 230 MS/s) and at 140 MHz (7.142 ns,
280 MS/s). The layout is closed at 7.142 ns and signed off at both periods
with the same limits; only adc_clk's period and the workload's throughput
differ.

![Routed layout](doc/images/routed.png)

The routed block of release 1.1, drawn by `make final-image`: the four
sample-ring banks north and south of the central corridor that holds the
ring controller, Farrow filter, interpolators and loop, the two FIFO banks
stacked at the east edge, the equalizer along the west edge.

## Status

**Release 1.1 is commit 84da1b0.** On a clean checkout of it, `make
signoff` ended in SIGNOFF PASS for both configurations (29 checks each,
both modes, three corners, the die-area goal in), every one of the
project's own checks and their fault cases passed on the same layout, and
`signoff run --release` then passed for both (30 checks each, the record
compared, 18 of 18 figures). This is run release_1_1. Its figures equal
those of run grade140_signoff (commit 9b0e266), whose routed DEF the
release repeats exactly. Release 1.0 was commit f0d1dd6, at 115 MHz only.
No release is tagged in this repository, so a release is named by its
commit.

Closed: the trial netlist, the first full pass, the plan reviews, timing
closure on the frozen outline with the die-area goal, the hand-off views
with release 1.0, and the 140 MHz speed grade: the gap on the release
layout by path class (run grade140_gap), the two-cycle sample ring read
with its design review (G1 to G17), closure at 7.142 ns on the cell views
that sign-off reads (run grade140_closure), and release 1.1 (run
release_1_1). Open: nothing;
signoff/pending is empty. The known limits are listed below and in the
verification plan.

| target | limit | 115 MHz | 140 MHz | run, commit |
|---|---|---|---|---|
| setup, func and shift, every corner | met | +2.041 ns (adc_clk, slow) | +0.488 ns (adc_clk, slow) | release_1_1, 84da1b0 |
| hold, func and shift, every corner | met | +0.136 ns (fast, SRAM input; fast SRAM view at -55 C) | the same | release_1_1, 84da1b0 |
| die area (goal) | 1,993,750 um2 | 1,993,746 um2 | the same | release_1_1, 84da1b0 |
| throughput, DVD 8x workload | 209 / 254 Mb/s | 209.30 Mb/s | 254.81 Mb/s | release_1_1, 84da1b0 |
| bit errors after lock, workload | 0 | 0 | 0 | release_1_1, 84da1b0 |
| loop delay | 9 cycles | 7 cycles | 7 cycles | unit loop_delay_tb, c304f89 |
| insertion delay, adc_clk / dec_clk, slow | 2.7 ns | 1.95 / 1.54 ns | the same tree | make clock-report, release_1_1, 84da1b0 |
| skew within a domain, SRAM pins included | 0.6 ns | 0.22 ns (adc_clk, slow) | the same tree | make clock-report, release_1_1, 84da1b0 |
| port registers about their mean | 300 ps | 0.03 ns functional, 0.14 ns scan_clk (port_skew) | the same | release_1_1, 84da1b0 |
| hold buffers | below 8% of cell area | 0.88% (427 cells) | the same | make hold-buffers, release_1_1, 84da1b0 |
| static IR drop per rail | 3% | 0.08% (25.1 mW) | 0.10% (29.7 mW) | release_1_1, 84da1b0 |
| utilization at first placement | 53% | 53.30% | the same | release_1_1, 84da1b0 |
| scan shift, eight chains | every chain intact | 8 of 8 | the same | make scan-shift, release_1_1, 84da1b0 |
| no control output X after each reset | none | none (RTL, synthesized, routed) | the same | make reset-x, release_1_1, 84da1b0 |
| placed cells | about 31,000 | 28,126 placed, 29,297 final | the same | release_1_1, 84da1b0 |
| equalizer taps | 7 to 13 | 13 | 13 | trial_taps13 |
| synthesized cells | 93,000 at most | 24,550 (23,832 logic) | the same | release_1_1, 84da1b0 |
| coverage, lines / branches | 90% | 97.5% / 95.8% | the same RTL | release_1_1, 84da1b0 |
| mutants, all / control | 85% / 70% | 90% / 95% (27 of 30, 19 of 20) | the same RTL | release_1_1, 84da1b0 |

Timing is signed off at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners with extracted parasitics, OCV 5% and the
specification's clock uncertainty. The kit characterizes the SRAMs fast at
-55 C, so every fast-corner figure into or out of an SRAM rests on that
view. The design is one flat level, so flat timing across a hierarchy does
not arise. Hold does not depend on the period, so both grades have the
same hold figures.

The placed cell count, 28,126 after placement repair and 29,297 routed,
stays below the planned 31,000. The units around the equalizer came out
smaller than the first estimate, each pair of taps adds about 1,250 placed
cells, and 13 taps is the most the specification allows, so 13 comes
nearest. The design is neither padded nor cut to reach the estimate.

Known limits: scan capture is timed only by the project's own analysis
(`make path-classes`), not signed off; the three SPEF views carry the
platform's one set of extraction rules; the reset synchronizers' scan
bypass is built of gates, so resets must be held while scan_mode changes;
three mutants survive that cannot change any port (Butterwort-TR
verification, Mutants and coverage). At 140 MHz: the sample ring banks'
own cycle time is not given by their views or data, so it is unchecked
(design review G11); the lowest channel rate rises to 17.5 Mb/s, so CD 4x
needs the 115 MHz grade; the testbench's stall run fails at 7.0 ns and
below, so it cannot judge a faster grade.

## RTL freeze

The RTL was frozen at commit aa3f499 for release 1.0. The freeze was lifted
for the 140 MHz grade only, for the two-cycle sample ring read and rp kept
in a register (design review G1 to G17), and the RTL is frozen again at
commit c304f89.

| figure | value |
|---|---|
| die | 1723.68 x 1156.68 um, 1.994 mm2 |
| core | 1700.64 x 1134.00 um, 1.929 mm2 (53% of it filled by cells and macros at first placement) |
| synthesized cells | 24,550 (23,832 logic) |
| placed cells (after placement repair) | 28,126 |
| final cells (after clock trees, hold repair, routing and the hold ECO, no fill) | 29,297 |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit benches and the ring read assertions' fault case, the
reference model's self-test, `signoff run signoff/butterwort_tr.toml --only
lock,design,bench,coverage,mutants`, the same with
signoff/butterwort_tr_140.toml for lock, design and bench, the peak-fill
ECO's patch with its station 5 unit bench and that bench's faulty register
files, lock, design and bench of both ECO configurations, the RTL run of
DVD 1x at 140 MHz (W = 10.70) with its fault runs, synthesis through
detailed placement, the floorplan and scan check (and its failure on a bad
input), the equivalence proof of the placed netlist, and the early sign-off
run on the placed DEF for both base configurations.

`make signoff` (outside CI) rebuilds release 1.1's layout to GDS and the
hand-off views and runs the project's own checks and each one's fault case.
It then builds the peak-fill ECO on that layout (`make eco-layout`) with its
picture and views, signs off signoff/butterwort_tr.toml (115 MHz) and
signoff/butterwort_tr_140.toml (140 MHz) side by side, then
signoff/butterwort_tr_eco.toml and signoff/butterwort_tr_eco_140.toml side
by side, each recorded in runs/signoff.csv, and ends with the own checks
and the worst paths by class of both layouts at both periods. Other
targets: `make bench`, `make unit`, `make place`, `make gds`, `make
handoff`, `make path-classes`, `make doc-tables` (the generated pin and
scan chain tables in doc/), `make cases` (regenerates tests/cases from the
reference model), `make model` (the two Murphi models), and for the ECO
`make eco-src`, `eco-synth`, `eco-cones`, `eco-null` (the same stage with no
logic change), `eco-layout`, `eco-handoff`, `eco-checks`, `eco-image` and
`eco-doc-tables`, all under build/eco.

Required tools: the machine's `signoff` command (the project's sign-off),
Verilator, OpenROAD, KLayout with its Python module, Python 3 with NumPy,
rumur for `make model`, the IHP SG13G2 kit in `$PDK_ROOT`, and the
synthesis, layout, simulation and equivalence tools listed in the tool
notes in [tools/](tools/), which also say which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | design specification, interface specification, integration notes with the generated pin and scan chain tables, design review table, verification plan, protocol models |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and its runs |
| tests/ | unit benches, gate-level benches, the case generator, the generated cases and the checks' faulty inputs |
| model/ | bit-exact reference model, channel stimulus, Murphi models |
| constraints/ | SDC for the func mode at each grade and the shift mode, the implementation and layout SDC, and scan capture for analysis |
| flow/ | layout stages and settings, the frozen outline, the hand-off views |
| eco/ | the peak-fill ECO: RTL and test patch, cone extraction, layout stage, design files, make include |
| scripts/ | CI steps, own checks, GDS stream and read-back, path reports, pictures, table generator |
| tools/ | everything that names the tools |
| signoff/ | sign-off configurations of both grades and of the ECO at both grades, locked limits, pending items |
| runs/ | table of runs, run records, sign-off record |
