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

The routed block of release 1.3, drawn by `make final-image`: the four
sample-ring banks north and south of the central corridor that holds the
ring controller, Farrow filter, interpolators and loop, the two FIFO banks
stacked at the east edge, the equalizer along the west edge.

## Status

**Release 1.3 is commit ac90f0d.** It is a new layout of release 1.2's
function with 39 identical clusters of spare cells over the standard-cell
area, so that later fixes can be made in Metal1 to Metal5 alone (design
specification, Spare cells). Each cluster holds ten gates of nine kinds, three
buffers, two delay cells, two antenna diodes, two adc_clk scan flops and
its tie cells; some add a dec_clk or ring_clk flop, one more adc_clk flop
or two more delay cells. The 1,018 spare cells (97 flops) take 14,760 um2,
3.3% of release 1.2's cell area, and every site lies within 193.1 um of a
cluster (run record spare_cells). The peak-fill register that release 1.2
built as an ECO is part of the RTL now (see RTL freeze). Outline, pins,
macros and power grid are release 1.1's, and the flow ran in full from
synthesis, closed at 7.142 ns.

On a clean checkout of ac90f0d with an empty build folder, `make signoff`
(16 min) ended in SIGNOFF PASS for signoff/butterwort_tr.toml (115 MHz)
and signoff/butterwort_tr_140.toml (140 MHz), 29 checks each, with every
one of the project's own checks and its fault case passing, the spare-cell
report and the base-layer digest among them. `signoff run --release` then
passed for both. This is run release_1_3 (run record release_1_3).

No release is tagged in this repository, so a release is named by its
commit:

| release | commit | speed grades | release run |
|---|---|---|---|
| 1.0 | f0d1dd6 | 115 MHz | release_1_0 |
| 1.1 | 84da1b0 | 115 and 140 MHz | release_1_1 |
| 1.2 | 5ef8fdd | 115 and 140 MHz, release 1.1's layout with the peak-fill ECO | release_1_2 |
| 1.3 | ac90f0d | 115 and 140 MHz, a new layout with spare cells | release_1_3 |

Each release is rebuilt from its own commit, against the locked files of
its time, which are that commit's own rtl/, tb/ and limits: take a clean
checkout of the commit, start from an empty build folder and run `make
signoff`. The head's lock holds the folded RTL and testbench, so no earlier
release is rebuilt or signed off from the head. Release 1.3 replaces every
view of the earlier releases, and a metal-only fix applies only to chips
built on release 1.3's base layers, whose digest is doc/base_layers.txt
(`make base-layers-check`).

Closed: the trial netlist, the first full pass, the plan reviews, timing
closure on the frozen outline with the die-area goal, the hand-off views
with release 1.0, the 140 MHz speed grade with release 1.1, the peak-fill
ECO with release 1.2, and the spare-cell revision with release 1.3: the
fold of the peak-fill change into rtl/ and tb/, the station 5 unit
testbench among the unit benches, the DVD 1x run at 140 MHz on the folded
RTL (lock acquired, no bit errors after lock), the spare-cell plan and its
review (design review S1 to S8), the spare stage, the spare-cell report
and the base-layer digest with their fault cases, and sign-off at both
grades (run release_1_3). Open: nothing; no item is pending (there is no
signoff/pending file). The known limits are listed below and in the
verification plan.

![Spare cells on the routed block](doc/images/spares_routed.png)

The 39 spare clusters of release 1.3 highlighted on the routed block
(`make spare-image`): gates, flops, ties and diodes in four colours. The
close view doc/images/spares_close.png shows cluster r2c4 in the FIFO
channel, with its dec_clk flop and the two extra delay cells of a cluster
near an SRAM pin edge.
Pictures of earlier layouts stay beside them: release 1.2's ECO cells on
release 1.1's block (doc/images/eco_routed.png and eco_close.png, drawn at
5ef8fdd) and the trial placement (doc/images/placed_trial.png).

Release 1.3 beside release 1.2. Release 1.2's figures are those of its
release run (release_1_2, commit 5ef8fdd), since `--record` has replaced
the base rows of runs/signoff.csv with release 1.3's; the rows of
release 1.2's ECO configurations there stay as it recorded them.

| target | limit | release 1.2, 115 MHz | release 1.2, 140 MHz | release 1.3, 115 MHz | release 1.3, 140 MHz | run, commit |
|---|---|---|---|---|---|---|
| setup, func and shift, every corner | met | +1.944 ns | +0.391 ns | +1.951 ns | +0.398 ns | release_1_2, 5ef8fdd; release_1_3, ac90f0d |
| hold, func and shift, every corner | met | +0.136 ns (fast corner) | the same | +0.110 ns (fast corner) | the same | the same |
| die area (goal) | 1,993,750 um2 | 1,993,746 um2 | the same | 1,993,746 um2 | the same | the same |
| throughput, DVD 8x workload | 209 / 254 Mb/s | 209.30 Mb/s | 254.81 Mb/s | 209.30 Mb/s | 254.81 Mb/s | the same |
| bit errors after lock, workload | 0 | 0 | 0 | 0 | 0 | the same |
| DVD 1x at 140 MHz, W = 10.70, RTL | lock, 0 bit errors | - | not run on the patched RTL | - | lock acquired, 0 | make grade140-slow, ac90f0d |
| loop delay | 9 cycles | 7 cycles | the same | 7 cycles (loop unchanged) | the same | unit loop_delay_tb, c304f89 |
| insertion delay, adc_clk / dec_clk, slow | 2.7 ns | 1.94 / 1.54 ns | the same tree | 1.86 / 1.58 ns | the same tree | make clock-report; release_1_2, release_1_3 |
| skew within a domain, SRAM pins and spare flops included | 0.6 ns | 0.22 ns (adc_clk, slow) | the same tree | 0.14 ns (adc_clk, slow) | the same tree | the same |
| port registers about their mean | 300 ps | 0.03 ns functional, 0.14 ns scan_clk | the same | 0.04 ns functional, 0.11 ns scan_clk | the same | release_1_2, release_1_3 |
| hold buffers, share of cell area | below 8% | 0.88% (427 cells) | the same | 0.83% (391 cells), 0.86% of the area without spares | the same | make hold-buffers; release_1_2, release_1_3 |
| static IR drop per rail | 3% | 0.08% (25.13 mW) | 0.10% (29.80 mW) | 0.07% (26.01 mW) | 0.09% (30.86 mW) | release_1_2, release_1_3 |
| utilization at first placement | 53% | 53.30% (release 1.1) | the same | 54.09%, 53.33% without spares | the same | release_1_1; release_1_3 |
| scan shift, eight chains | every chain intact | 8 of 8 (chain 7 holds 396 flops) | the same | 8 of 8, spare flops in, 398 or 399 flops each | the same | make scan-shift; release_1_2, release_1_3 |
| no control output X after each reset | none | none (patched RTL, synthesized, routed) | the same | none (RTL, synthesized, routed) | the same | make reset-x; release_1_2, release_1_3 |
| synthesized cells | 93,000 at most | 24,606 (23,943 logic) | the same | 24,606 (23,943 logic) | the same | release_1_2, release_1_3 |
| placed cells | about 31,000 | 28,126 placed (release 1.1), 29,449 final | the same | 29,385 placed, 30,284 final; 28,367 and 29,266 without spares | the same | release_1_1, release_1_2; release_1_3 |
| spare cells: share of cell area, farthest site | 2.5 to 3.5%, 200 um | - | - | 3.30% of release 1.2's cells (3.20% of its own), 193.1 um | the same | make spare-report, release_1_3 |
| equalizer taps | 7 to 13 | 13 | 13 | 13 | 13 | trial_taps13 |
| coverage, lines / branches | 90% | 97.5% / 95.8% | the same RTL | 97.5% / 95.8% | the same RTL | release_1_2, release_1_3 |
| mutants, all / control | 85% / 70% | 93% / 95% (28 of 30, 19 of 20) | the same RTL | 93% / 95% (28 of 30, 19 of 20) | the same RTL | release_1_2, release_1_3 |

What the spares cost: power rises by about 1 mW at both grades, of which
0.5 to 0.6 mW is the spare flops' clock power, and starting utilization by
0.76 points over the frozen outline. The new layout's own trees and hold
repair came out slightly better than release 1.2's (run record
spare_cells, Before and after). At 140 MHz the worst adc_clk class is the
timing error detector into the asymmetry compensator's registers again,
at +0.398 ns; the peak-fill compare, which the ECO had left as the worst
class at +0.391 ns, is no longer among the ten worst endpoints.

Timing is signed off at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners with extracted parasitics, OCV 5% and the
specification's clock uncertainty. The kit characterizes the SRAMs fast at
-55 C, so every fast-corner figure into or out of an SRAM rests on that
view. The design is one flat level, so flat timing across a hierarchy does
not arise. Hold does not depend on the period, so both grades have the
same hold figures.

The placed cell count without spares, 28,367 after placement repair and
29,266 routed, stays below the planned 31,000. The units around the
equalizer came out smaller than the first estimate, each pair of taps adds
about 1,250 placed cells, and 13 taps is the most the specification
allows, so 13 comes nearest. The design is neither padded nor cut to reach
the estimate, and the spare cells are counted apart from it.

Known limits: scan capture is timed only by the project's own analysis
(`make path-classes`), not signed off; the three SPEF views carry the
platform's one set of extraction rules; the reset synchronizers' scan
bypass is built of gates, so resets must be held while scan_mode changes;
three mutants survive that cannot change any port (Butterwort-TR
verification, Mutants and coverage). At 140 MHz: the sample ring banks'
own cycle time is not given by their views or data, so it is unchecked
(design review G11); the lowest channel rate rises to 17.5 Mb/s, so CD 4x
needs the 115 MHz grade; the testbench's stall run fails at 7.0 ns and
below, so it cannot judge a faster grade. Peak-fill register: a peak
between a read of 0x04 and the write that clears it is seen by neither,
since there is no read-and-clear (design review P3); the one-edge meetings
of a write or a read with a new peak are checked by the unit testbench
only, since the ports can't put them on one edge (design review E5).
Spare cells: the spare-cell report reads the routed DEF, which carries no
dont_touch, so the finish stage checks that on the database instead; seven
clusters have one to three gcells with Metal2 or Metal3 used up at global
route, each with free tracks on the other layers (run record spare_cells);
no simulation drives a spare, which stays tied until a fix uses it.

## RTL freeze

The RTL was frozen at commit aa3f499 for release 1.0. The freeze was lifted
for the 140 MHz grade only, for the two-cycle sample ring read and rp kept
in a register (design review G1 to G17), and the RTL is frozen again at
commit c304f89. Release 1.2 kept rtl/ and tb/ as they were and built the
peak-fill change from a patch on a copy of them. At commit 45f855f the
peak-fill change is folded into rtl/ and tb/, byte for byte the patched
files that release 1.2 signed off, and the RTL is declared frozen again at
that commit. A later RTL change needs a reason from a run record, a design
review finding or a failing test.

Release 1.3's sizes (run release_1_3):

| figure | value |
|---|---|
| die | 1723.68 x 1156.68 um, 1.994 mm2, frozen since release 1.0 |
| core | 1700.64 x 1134.00 um, 1.929 mm2; at first placement 53.33% of it is filled by cells and macros, 54.09% with the spares |
| synthesized cells | 24,606 (23,943 logic) |
| placed cells (after placement repair) | 29,385, of which 1,018 spares |
| final cells (after clock trees, hold repair, routing and the hold ECO, no fill) | 30,284, of which 1,018 spares |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit benches, the station 5 registers' bench among them, with
the ring read assertions' fault case and the ring testbench's mutant, the
reference model's self-test, `signoff run signoff/butterwort_tr.toml --only
lock,design,bench,coverage,mutants`, the same with
signoff/butterwort_tr_140.toml for lock, design and bench, the station 5
bench on its two faulty register files, the RTL run of DVD 1x at 140 MHz
(W = 10.70) with its fault runs, synthesis through detailed placement, the
floorplan and scan check (and its failure on a bad input), the equivalence
proof of the placed netlist, and the early sign-off run on the placed DEF
for both configurations.

`make signoff` (outside CI) rebuilds the layout to GDS and the hand-off
views from the head's rtl/, draws the routed block and its spare cells,
runs the project's own checks and each one's fault case (the spare-cell
report and the base layers against doc/base_layers.txt among them), signs
off signoff/butterwort_tr.toml (115 MHz) and
signoff/butterwort_tr_140.toml (140 MHz) side by side, each recorded in
runs/signoff.csv, and ends with the worst paths by class at both periods.
Other targets: `make bench`, `make unit`, `make place`, `make gds`, `make
handoff`, `make path-classes`, `make spare-report`, `make spare-image`,
`make base-layers` (writes the digest of the routed layout's base layers)
and `make base-layers-check`, `make doc-tables` (the generated pin and
scan chain tables in doc/), `make cases` (regenerates tests/cases from the
reference model) and `make model` (the two Murphi models).

eco/eco.mk holds the steps that any functional ECO on a frozen routed block
shares: `make eco-src` applies the patch named by ECO_PATCH to a copy of
rtl/, tb/ and design.json, `eco-synth` synthesizes the copy, and
`eco-handoff`, `eco-views-fault` and `eco-checks` run the base's views and
checks on the ECO's netlist and database, all under build/eco. A checksum
guard fails these steps if they change the start's netlist or database
(ECO_START_NETLIST, ECO_START) or the ECO's own. No ECO is defined at the
head, so each of these targets fails at once with a message saying so.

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
| eco/ | make include of the steps that a functional ECO shares |
| scripts/ | CI steps, own checks, GDS stream and read-back, path reports, pictures, table generator |
| tools/ | everything that names the tools |
| signoff/ | sign-off configurations of both grades, locked limits, pending items |
| runs/ | table of runs, run records, sign-off record |
