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

**Release 1.4 is commit 275a65a.** It is release 1.3's layout with one
change of function made in Metal1 to Metal5 and their vias alone, from
spare cells: servo_lock now reads 0 from the edge at which servo_defect
rises until the lock detector has restarted its window at the resume after
the last queued defect (design specification, Servo outputs and Metal-only
fix of release 1.4). Register 0x0A still reads the lock flag. The pending
register and its seven gates come from cluster r3c3 in the corridor, the
NOR and the AND in front of servo_lock's D from r5c0; no cell was added,
removed, moved or resized, and 27 nets were rerouted against a goal of 124
set before the first run (run record metal_eco). rtl/ and tb/ stay release
1.3's: the change is a patch, eco/servo_lock.patch, applied to a copy.
Release 1.4 applies only to chips built on release 1.3's base layers, and
changes the masks of Metal1 to Metal5 and Via1 to Via4 (integration notes,
Release 1.4).

On a clean checkout of 275a65a with an empty build folder, `make signoff`
(34 min) ended in SIGNOFF PASS for all four configurations, each recorded:
signoff/butterwort_tr.toml and signoff/butterwort_tr_140.toml (release
1.3's layout, 29 checks each) and signoff/butterwort_tr_metal.toml and
signoff/butterwort_tr_metal_140.toml (the ECO, 30 checks each, frozen
among them), with every one of the project's own checks and its fault case
passing. `signoff run --release` then passed for all four. This is run
release_1_4 (run record release_1_4).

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
| 1.4 | 275a65a | 115 and 140 MHz, release 1.3's layout with the servo lock qualifier in metal | release_1_4 |

Each release is rebuilt from its own commit, against the locked files of
its time, which are that commit's own rtl/, tb/ and limits: take a clean
checkout of the commit, start from an empty build folder and run `make
signoff`. The head's lock holds the folded RTL and testbench, so no earlier
release is rebuilt or signed off from the head. Release 1.3 replaces every
view of the earlier releases, and a metal-only fix applies only to chips
built on release 1.3's base layers, whose digest is doc/base_layers.txt
(`make base-layers-check`). The head rebuilds release 1.3 and release 1.4
together: release 1.3's layout from rtl/, and release 1.4 from the patched
copy on that layout.

Closed: the trial netlist, the first full pass, the plan reviews, timing
closure on the frozen outline with the die-area goal, the hand-off views
with release 1.0, the 140 MHz speed grade with release 1.1, the peak-fill
ECO with release 1.2, and the spare-cell revision with release 1.3: the
fold of the peak-fill change into rtl/ and tb/, the station 5 unit
testbench among the unit benches, the DVD 1x run at 140 MHz on the folded
RTL (lock acquired, no bit errors after lock), the spare-cell plan and its
review (design review S1 to S8), the spare stage, the spare-cell report
and the base-layer digest with their fault cases, and sign-off at both
grades (run release_1_3), and the servo lock qualifier with release 1.4:
the rule edge by edge in the specifications, its plan review (design
review M1 to M4), the patch with the model's rule and the testbench's
per-edge checks, the unit bench with its three faulty masks, the mapping
onto spare cells with its generated table, the metal-only stage, the mask
list, and sign-off of the two metal configurations beside the base ones
(run release_1_4). Open: nothing; no item is pending (there is no
signoff/pending file). The known limits are listed below and in the
verification plan.

![Spare cells on the routed block](doc/images/spares_routed.png)

The 39 spare clusters of release 1.3 highlighted on the routed block
(`make spare-image`): gates, flops, ties and diodes in four colours. The
close view doc/images/spares_close.png shows cluster r2c4 in the FIFO
channel, with its dec_clk flop and the two extra delay cells of a cluster
near an SRAM pin edge.

![Release 1.4's metal fix](doc/images/eco_spares.png)

Release 1.4's fix on release 1.3's block (`make eco-image`): the ten spare
cells it uses in r3c3 and r5c0 and the 27 nets it rewired or rerouted. The
close view doc/images/eco_spares_close.png shows cluster r3c3 with the
pending register, its gates and the spares it keeps.
Pictures of earlier layouts stay beside them: release 1.2's ECO cells on
release 1.1's block (doc/images/eco_routed.png and eco_close.png, drawn at
5ef8fdd) and the trial placement (doc/images/placed_trial.png).

Release 1.4 beside release 1.3. Release 1.3's figures are those of its
release run (release_1_3, commit ac90f0d), which run release_1_4 gave
again for the base configurations on the rebuilt layout; release 1.4's are
those of the metal configurations in run release_1_4 (commit 275a65a).
Release 1.2's figures are in its run record (release_1_2), and the rows of
its ECO configurations stay in runs/signoff.csv as it recorded them.

| target | limit | release 1.3, 115 MHz | release 1.3, 140 MHz | release 1.4, 115 MHz | release 1.4, 140 MHz | run, commit |
|---|---|---|---|---|---|---|
| setup, func and shift, every corner | met | +1.951 ns | +0.398 ns | +1.951 ns | +0.398 ns | release_1_3, ac90f0d; release_1_4, 275a65a |
| hold, func and shift, every corner | met | +0.110 ns (fast corner) | the same | +0.111 ns (fast corner) | the same | the same |
| new paths of the fix, setup / hold | met | - | - | +6.371 / +0.436 ns | +4.818 ns / the same | make eco-path-classes, release_1_4 |
| frozen: cells added, removed, moved, resized (goal) | 0 | - | - | 0, 0, 0, 0 | the same | release_1_4 |
| frozen: nets rerouted (goal) | 124 at most | - | - | 27 | the same | release_1_4 |
| masks changed (mask list) | Metal1 to Metal5, Via1 to Via4 only | - | - | Metal1 to Metal5, Via1 to Via4 | the same | make eco-layout-checks, release_1_4 |
| die area (goal) | 1,993,750 um2 | 1,993,746 um2 | the same | 1,993,746 um2 | the same | release_1_3; release_1_4 |
| throughput, DVD 8x workload | 209 / 254 Mb/s | 209.30 Mb/s | 254.81 Mb/s | 209.30 Mb/s | 254.81 Mb/s | the same |
| bit errors after lock, workload | 0 | 0 | 0 | 0 | 0 | the same |
| DVD 1x at 140 MHz, W = 10.70, RTL | lock, 0 bit errors | - | lock acquired, 0 | - | not run on the patched RTL | make grade140-slow, ac90f0d |
| loop delay | 9 cycles | 7 cycles | the same | 7 cycles (loop unchanged) | the same | unit loop_delay_tb, c304f89 |
| insertion delay, adc_clk / dec_clk, slow | 2.7 ns | 1.86 / 1.58 ns | the same tree | 1.86 / 1.58 ns | the same tree | make clock-report; release_1_3, release_1_4 |
| skew within a domain, SRAM pins and spare flops included | 0.6 ns | 0.144 ns (adc_clk, slow) | the same tree | 0.145 ns (adc_clk, slow) | the same tree | the same |
| port registers about their mean | 300 ps | 0.04 ns functional, 0.11 ns scan_clk | the same | 0.04 ns functional, 0.10 ns scan_clk | the same | release_1_3, release_1_4 |
| hold buffers, share of cell area | below 8% | 0.83% (391 cells), 0.86% of the area without spares | the same | the same, no spare delay cell used | the same | make hold-buffers; release_1_3, release_1_4 |
| static IR drop per rail | 3% | 0.07% (26.01 mW) | 0.09% (30.86 mW) | 0.07% (26.01 mW) | 0.09% (30.86 mW) | release_1_3, release_1_4 |
| utilization at first placement | 53% | 54.09%, 53.33% without spares | the same | the same placement | the same | release_1_3 |
| scan shift, eight chains | every chain intact | 8 of 8, spare flops in, 398 or 399 flops each | the same | the same, the used spare flop in its chain | the same | make scan-shift; release_1_3, release_1_4 |
| no control output X after each reset | none | none (RTL, synthesized, routed) | the same | none (patched RTL, synthesized, routed) | the same | make reset-x; release_1_3, release_1_4 |
| synthesized cells | 93,000 at most | 24,606 (23,943 logic) | the same | 24,664 (23,967 logic, patched RTL) | the same | release_1_3, release_1_4 |
| placed cells | about 31,000 | 29,385 placed, 30,284 final; 28,367 and 29,266 without spares | the same | 30,284 final, 10 of the 1,018 spares used | the same | release_1_3, release_1_4 |
| spare cells: share of cell area, farthest site | 2.5 to 3.5%, 200 um | 3.30% of release 1.2's cells (3.20% of its own), 193.1 um | the same | 1,008 unused, r3c2 and r3c0 in reserve | the same | make spare-report, release_1_3; make eco-layout-checks, release_1_4 |
| equalizer taps | 7 to 13 | 13 | 13 | 13 | 13 | trial_taps13 |
| coverage, lines / branches | 90% | 97.5% / 95.8% | the same RTL | 97.5% / 95.8% | the same RTL | release_1_3, release_1_4 |
| mutants, all / control | 85% / 70% | 93% / 95% (28 of 30, 19 of 20) | the same RTL | 93% / 95% (28 of 30, 19 of 20) | the same RTL | release_1_3, release_1_4 |

What the fix cost: 4,588 um of wire, most of it on the pending register's
output to r5c0 and on in_defect_q and the queue count into the corridor,
and about 1 uW of power. No timing figure of the block moved by more than
3 ps,
and the new paths have 4.8 ns of setup slack left at 140 MHz. The timing
models of release 1.4 differ from release 1.3's by at most 1.6 ps in any
arc, and its abstract and constraints are the same (integration notes,
Release 1.4).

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
Release 1.4: the DVD 1x run at 140 MHz judges lock from servo_lock, so it
runs on the head's RTL only and was not run on the patched copy (it would
have to read 0x0A instead); the top-level bench meets the short hold that
only the mask with the queue empty and the flag at 0 gets wrong in one
run only, the adc reset run's second case, which is timed for it, while
the unit bench covers it with random stimulus as well; the model check of
each run stops at an adc reset and starts again with the second case, so
the edges around the reset itself are judged by the ports check and the
four-state reset check alone.

## RTL freeze

The RTL was frozen at commit aa3f499 for release 1.0. The freeze was lifted
for the 140 MHz grade only, for the two-cycle sample ring read and rp kept
in a register (design review G1 to G17), and the RTL is frozen again at
commit c304f89. Release 1.2 kept rtl/ and tb/ as they were and built the
peak-fill change from a patch on a copy of them. At commit 45f855f the
peak-fill change is folded into rtl/ and tb/, byte for byte the patched
files that release 1.2 signed off, and the RTL is declared frozen again at
that commit. A later RTL change needs a reason from a run record, a design
review finding or a failing test. Release 1.4 keeps rtl/ and tb/ as
they are, equal to the lock, and carries its change as a patch on a copy.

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
bench on its two faulty register files, release 1.4's patch applied to a
copy with its cases written by the patched model, the patched model's
self-test, the servo_lock unit bench and its three faulty masks, lock,
design and bench of both metal configurations on the patched copy, the RTL run of DVD 1x at 140 MHz
(W = 10.70) with its fault runs, synthesis through detailed placement, the
floorplan and scan check (and its failure on a bad input), the equivalence
proof of the placed netlist, and the early sign-off run on the placed DEF
for both configurations.

`make signoff` (outside CI) rebuilds the layout to GDS and the hand-off
views from the head's rtl/, draws the routed block and its spare cells,
builds release 1.4's metal fix on that layout with its views, runs the
project's own checks and each one's fault case on both layouts (the
spare-cell report, the base layers against doc/base_layers.txt and, for
the fix, the mask list, the rerouted nets and the spare report against
the mapping table among them), signs off signoff/butterwort_tr.toml and
signoff/butterwort_tr_140.toml side by side and then
signoff/butterwort_tr_metal.toml and signoff/butterwort_tr_metal_140.toml,
each recorded in runs/signoff.csv, and ends with the worst paths by class
at both periods for both layouts.
Other targets: `make bench`, `make unit`, `make place`, `make gds`, `make
handoff`, `make path-classes`, `make spare-report`, `make spare-image`,
`make base-layers` (writes the digest of the routed layout's base layers)
and `make base-layers-check`, `make doc-tables` (the generated pin and
scan chain tables in doc/), `make cases` (regenerates tests/cases from the
reference model) and `make model` (the two Murphi models).

eco/eco.mk holds the steps that any ECO on a frozen routed block shares:
`make eco-src` applies the patch named by ECO_PATCH to a copy of rtl/,
tb/, model/, tests/gen/ and the design files and writes the copy's cases
with the patched model, `eco-synth` synthesizes the copy, and
`eco-handoff`, `eco-views-fault` and `eco-checks` run the base's views and
checks on the ECO's netlist and database, all under build/eco. A checksum
guard fails these steps if they change the start's netlist or database
(ECO_START_NETLIST, ECO_START) or the ECO's own. eco/servo_lock.mk is
release 1.4's own part: `make eco-map-check` (the mapping table written
again from the start layout), `eco-layout` (the fix to GDS), `eco-unit`
and `eco-unit-fault`, `eco-model-test`, `eco-layout-checks` and
`eco-path-classes`.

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
| eco/ | make include of the steps that an ECO shares; release 1.4's patch, mapped netlist, mapping table and its generator, layout stage, unit bench and make include |
| scripts/ | CI steps, own checks, GDS stream and read-back, path reports, pictures, table generator |
| tools/ | everything that names the tools |
| signoff/ | sign-off configurations of both grades and of the metal ECO at both grades, locked limits |
| runs/ | table of runs, run records, sign-off record |
