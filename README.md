# Butterwort-TR

Butterwort-TR is the timing recovery block of a DVD/CD read channel. It takes
two 8-bit AFE samples per 115 MHz adc_clk cycle, equalizes them, keeps 8,192
samples in a sample ring for replay after defects, interpolates the stream at
the symbol instants of a Mueller-Muller timing loop, slices RLL(2,10)
channel bits and hands them to the decoder in 32-bit words through an
asynchronous FIFO. It is one flat level, `butterwort_tr`, in IHP SG13G2 with
six SRAM macros; a register ring on ring_clk configures it.

![Routed layout](doc/images/routed.png)

The routed block of release 1.0, drawn by `make final-image`: the four
sample-ring banks north and south of the central corridor that holds the
ring controller, Farrow filter, interpolators and loop, the two FIFO banks
stacked at the east edge, the equalizer along the west edge.

## Status

**Release 1.0 is commit f0d1dd6, tagged `v1.0`.** On a clean checkout of
it, `make signoff` and then `signoff run signoff/butterwort_tr.toml
--release` both ended in SIGNOFF PASS (29 and 30 checks, both modes, three
corners, the die-area goal in), and every one of the project's own checks
and their fault cases passed on the same layout (run release_1_0). The
figures below are that run's; they equal those of run closure_hold_eco
(commit a7e5b5d), whose routed DEF the release repeats exactly. `make
handoff` writes the hand-off views and reads each one back; the
integration notes (Butterwort-TR integration notes) describe them.

Closed: the trial netlist, the first full pass, the plan reviews, timing
closure on the frozen outline with the die-area goal (run
closure_hold_eco, which added a hold ECO on the routed database and the
worst paths by class), and the hand-off views with release 1.0. Open:
nothing; signoff/pending is empty. The known limits are listed below and
in the verification plan.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, func and shift, every corner | met | +1.03 ns (adc_clk, slow) | release_1_0, f0d1dd6 |
| hold, func and shift, every corner | met | +0.132 ns (fast, SRAM input; fast SRAM view at -55 C) | release_1_0, f0d1dd6 |
| die area (goal) | 1,993,750 um2 | 1,993,746 um2 | release_1_0, f0d1dd6 |
| throughput, DVD 8x workload | 209 Mb/s | 209.30 Mb/s | release_1_0, f0d1dd6 |
| bit errors after lock, workload | 0 | 0 | release_1_0, f0d1dd6 |
| loop delay | 9 cycles | 7 cycles | unit loop_delay_tb, f0d1dd6 |
| insertion delay, adc_clk / dec_clk, slow | 2.7 ns | 1.73 / 1.62 ns | make clock-report, release_1_0 |
| skew within a domain, SRAM pins included | 0.6 ns | 0.19 ns (adc_clk, slow) | make clock-report, release_1_0 |
| port registers about their mean | 300 ps | 0.06 ns functional, 0.13 ns scan_clk (port_skew) | release_1_0, f0d1dd6 |
| hold buffers | below 8% of cell area | 1.18% (478 cells) | make hold-buffers, release_1_0 |
| static IR drop per rail | 3% | 0.06% | release_1_0, f0d1dd6 |
| utilization at first placement | 53% | 53.40% | release_1_0, f0d1dd6 |
| scan shift, eight chains | every chain intact | 8 of 8 | make scan-shift, release_1_0 |
| no control output X after each reset | none | none (RTL, synthesized, routed) | make reset-x, release_1_0 |
| placed cells | about 31,000 | 27,872 placed, 29,072 final | release_1_0, f0d1dd6 |
| equalizer taps | 7 to 13 | 13 | trial_taps13 |
| synthesized cells | 93,000 at most | 24,301 (23,531 logic) | release_1_0, f0d1dd6 |
| coverage, lines / branches | 90% | 97.7% / 96.0% | release_1_0, f0d1dd6 |
| mutants, all / control | 85% / 70% | 93% / 95% | release_1_0, f0d1dd6 |

Timing is signed off at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners with extracted parasitics, OCV 5% and the
specification's clock uncertainty. The kit characterizes the SRAMs fast at
-55 C, so every fast-corner figure into or out of an SRAM rests on that
view. The design is one flat level, so flat timing across a hierarchy does
not arise.

The placed cell count, 27,872 after placement repair and 29,072 routed,
stays below the planned 31,000. The units around the equalizer came out
smaller than the first estimate, each pair of taps adds about 1,250 placed
cells, and 13 taps is the most the specification allows, so 13 comes
nearest. The design is neither padded nor cut to reach the estimate.

Known limits: scan capture is timed only by the project's own analysis
(`make path-classes`), not signed off; the three SPEF views carry the
platform's one set of extraction rules; the layout and the timing models
use the kit's cell Liberty while sign-off reads the platform's earlier
revision (up to 0.02 ns apart on the paths compared); the reset
synchronizers' scan bypass is built of gates, so resets must be held while
scan_mode changes; three mutants survive that cannot change any port
(Butterwort-TR verification, Mutants and coverage).

## RTL freeze

The RTL is frozen at commit aa3f499. Later changes need a reason from a
report, a review or a failing test; none has been made.

| figure | value |
|---|---|
| die | 1723.68 x 1156.68 um, 1.994 mm2 |
| core | 1700.64 x 1134.00 um, 1.929 mm2 (53% of it filled by cells and macros at first placement) |
| synthesized cells | 24,301, of them 23,531 logic cells |
| placed cells (after placement repair) | 27,872 |
| final cells (after clock trees, hold repair, routing and the hold ECO, no fill) | 29,072 |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit benches, the reference model's self-test, `signoff run
signoff/butterwort_tr.toml --only lock,design,bench,coverage,mutants`,
synthesis through detailed placement, the floorplan and scan check (and its
failure on a bad input), the equivalence proof of the placed netlist, and
the early sign-off run on the placed DEF.

`make signoff` (outside CI, about 45 minutes) rebuilds the layout to GDS
and the hand-off views, runs the project's own checks and each one's fault
case, then the whole sign-off run, then the worst paths by class. Other
targets: `make bench`, `make unit`, `make place`, `make gds`, `make
handoff`, `make path-classes`, `make doc-tables` (the generated pin and
scan chain tables in doc/), `make cases` (regenerates tests/cases from the
reference model), `make model` (the two Murphi models).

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
| constraints/ | SDC for the func and shift modes, the implementation and layout SDC, and scan capture for analysis |
| flow/ | layout stages and settings, the frozen outline, the hand-off views |
| scripts/ | CI steps, own checks, GDS stream and read-back, path reports, pictures, table generator |
| tools/ | everything that names the tools |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | table of runs, run records, sign-off record |
