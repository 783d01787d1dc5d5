# Butterwort-TR

Butterwort-TR is the timing recovery block of a DVD/CD read channel. It takes
two 8-bit AFE samples per adc_clk cycle, equalizes them, keeps 8,192
samples in a sample ring for replay after defects, interpolates the stream at
the symbol instants of a Mueller-Muller timing loop, slices RLL(2,10)
channel bits and hands them to the decoder in 32-bit words through an
asynchronous FIFO. It is one flat level, `butterwort_tr`, in IHP SG13G2 with
six SRAM macros; a register ring on ring_clk configures it.

One RTL is laid out in two outlines, the standard one (1,993,746 um2) and a
compact one for chips with less room (1,586,051 um2), and each layout comes
in two speed grades: adc_clk at the specification's 115 MHz (8.695 ns,
230 MS/s) and at 140 MHz (7.142 ns, 280 MS/s). Each layout is closed at
7.142 ns and signed off at both periods with the same limits; only adc_clk's
period and the workload's throughput differ between the grades.

![Routed layout, standard outline](doc/images/routed.png)

The standard outline of release 2.0, drawn by `make final-image`: the four
sample-ring banks north and south of the central corridor that holds the
ring controller, Farrow filter, interpolators and loop, the two FIFO banks
stacked at the east edge, the equalizer along the west edge.

![Routed layout, compact outline](doc/images/routed_compact.png)

The compact outline (`make final-image LAYOUT=compact`): the ring banks in a column, two pairs
whose pins face the capture registers' channels, the corridor east of them,
the FIFO banks stacked at the east edge between two pockets.

## Status

**Release 2.0 is commit 3b29996.** It folds release 1.4's servo fix into
the RTL and lays the block out twice from it (design specification, Servo
outputs and Compact outline):

* The fold: rtl/, tb/, the reference model and the case writer are byte
  for byte release 1.4's patched copy, so `signoff lock` passes against the
  locked folded files, and the RTL is frozen again at the fold's commit
  (411305c). servo_lock reads 0 from the edge at which servo_defect rises
  until the lock detector restarts its window with the defect queue empty,
  exactly as release 1.4's metal fix did. The servo_lock unit bench runs on
  rtl/servo_out.sv with its three faulty masks, and the DVD 1x run at
  140 MHz now runs on the head's RTL and judges lock from register 0x0A's
  flag (set at stimulus line 335, no bit errors after lock), which closes
  release 1.4's listed gap. The metal ECO's stage, configurations and CI
  steps have left the head; release 1.4 is rebuilt from its own commit.
* The standard outline: release 1.3's outline, pins, macro placement,
  power grid and spare grid, laid out anew from synthesis and closed at
  7.142 ns. The pending register is an ordinary flop, and every spare cell
  stays spare (39 clusters, 1,019 cells: with the fix in the netlist the
  ring_clk flops were placed otherwise, so the spare rule's ring_clk flops
  went to two clusters instead of one). Its base layers are new, with their
  own digest (doc/base_layers.txt).
* The compact outline: a 1.5:1 die of 1536.96 x 1031.94 um, 20.4% below
  the standard's, with the ring banks in a column and the FIFO stacked at
  the east edge, chosen from two arrangements tried at placement and global
  route (run record compact_trials, design review C1 to C5). Starting
  utilization is 68.26%; every other target of the specification holds as
  on the standard outline. Its settings (flow/outlines/compact.tcl) feed the
  same scripts as the standard's, and it builds in folders of its own.

On a clean checkout of 3b29996 with an empty build folder, `make signoff`
(24 min) built both layouts, ran every one of the project's own checks and
its fault case on each, and ended in SIGNOFF PASS for all four
configurations, 29 checks each, each recorded: signoff/butterwort_tr.toml
and signoff/butterwort_tr_140.toml (standard) and
signoff/butterwort_tr_compact.toml and signoff/butterwort_tr_compact_140.toml
(compact). Both layouts matched their committed base-layer digests
component for component. `signoff run --release` then passed for all four
(30 checks each, record 18 of 18). This is run release_2_0 (run record
release_2_0).

**Release 1.4 is commit 275a65a.** It is release 1.3's layout with the servo
lock qualifier made in Metal1 to Metal5 and their vias alone, from spare
cells r3c3 and r5c0: no cell added, removed, moved or resized, 27 nets
rerouted (run records metal_eco and release_1_4). It applies only to chips
built on release 1.3's base layers (integration notes). Its ECO stage,
configurations and checks are run from its own commit.

**Release 1.3 is commit ac90f0d.** It is a new layout of release 1.2's
function with 39 identical clusters of spare cells over the standard-cell
area, so that later fixes can be made in Metal1 to Metal5 alone (design
specification, Spare cells; run records spare_cells and release_1_3).

No release is tagged in this repository, so a release is named by its
commit:

| release | commit | speed grades | release run |
|---|---|---|---|
| 1.0 | f0d1dd6 | 115 MHz | release_1_0 |
| 1.1 | 84da1b0 | 115 and 140 MHz | release_1_1 |
| 1.2 | 5ef8fdd | 115 and 140 MHz, release 1.1's layout with the peak-fill ECO | release_1_2 |
| 1.3 | ac90f0d | 115 and 140 MHz, a new layout with spare cells | release_1_3 |
| 1.4 | 275a65a | 115 and 140 MHz, release 1.3's layout with the servo lock qualifier in metal | release_1_4 |
| 2.0 | 3b29996 | 115 and 140 MHz on each of two layouts, standard and compact, with the servo fix in the RTL | release_2_0 |

Each release is rebuilt from its own commit, against the locked files of
its time, which are that commit's own rtl/, tb/ and limits: take a clean
checkout of the commit, start from an empty build folder and run `make
signoff`. The head's lock holds the folded RTL and testbench and the
compact outline's limits, so no earlier release is rebuilt or signed off
from the head. A chip built on release 1.3's base layers takes metal fixes
from release 1.4's commit; release 2.0's two layouts each replace every
earlier view, and a later metal-only fix applies only to chips built on
the base layers whose digest it names (doc/base_layers.txt,
doc/base_layers_compact.txt).

Closed: the trial netlist, the first full pass, the plan reviews, timing
closure with the die-area goal, the hand-off views with release 1.0, the
140 MHz speed grade with release 1.1, the peak-fill ECO with release 1.2,
the spare-cell revision with release 1.3, the servo lock qualifier in
metal with release 1.4, and the compact derivative with release 2.0: the
fold of the servo fix with its unit bench and the DVD 1x run at 140 MHz on
the folded RTL, one flow for two outlines with a settings file each, the
compact's two trial arrangements and the choice, both layouts to GDS with
their own checks, pictures, digests and views, the design review rows C1
to C5, and sign-off of all four configurations (run release_2_0). Open:
nothing. No item is pending (there is no signoff/pending file). The known limits are listed below and in the verification plan.

![Spare cells, standard outline](doc/images/spares_routed.png)

The 39 spare clusters of the standard outline highlighted on the routed
block (`make spare-image`): gates, flops, ties and diodes in four colours.
The close view doc/images/spares_close.png shows cluster r2c4 in the FIFO
channel. The compact's 37 clusters are in doc/images/spares_routed_compact.png,
with cluster r2c3 in the corridor close up in spares_close_compact.png
(`make spare-image LAYOUT=compact`).

![Trial global route of the chosen compact arrangement](doc/images/trial_compact_congestion.png)

Congestion of the chosen compact arrangement at its trial global route
(`make trial-route LAYOUT=compact`): each gcell coloured by the highest use
of Metal2 to Metal5, from white through orange to dark red at capacity,
bright red above it, macros in grey. The trials of the rows and of the
first column are doc/images/trial_compact_rows_congestion.png and
trial_compact_column_congestion.png, the standard outline's
trial_standard_congestion.png. Pictures of earlier releases stay beside
them (eco_spares.png and eco_spares_close.png of release 1.4,
eco_routed.png and eco_close.png of release 1.2, placed_trial.png).

Release 2.0 beside release 1.3. Release 1.3's figures are those of its
release run (release_1_3, commit ac90f0d). Release 2.0's are those of its
release run (release_2_0, commit 3b29996), each layout signed off at both
grades, which gave again every figure of the head's runs at d316c4b;
where a figure does not depend on the grade, it is given once.

| target | limit | release 1.3, standard | release 2.0, standard | release 2.0, compact | run |
|---|---|---|---|---|---|
| die area (goal) | 1,993,750 / 1,600,000 um2 | 1,993,746 um2 | 1,993,746 um2 | 1,586,051 um2 (1536.96 x 1031.94 um, 1.5:1) | sign-off |
| utilization at first placement | 53% / 68.3% (each within 1.5 points) | 54.09% | 54.12% | 68.26% | make check-floorplan |
| setup, func and shift, every corner, 115 / 140 MHz | met | +1.951 / +0.398 ns | +2.018 / +0.465 ns | +1.669 / +0.116 ns | sign-off |
| hold, func and shift, every corner | met | +0.110 ns (fast) | +0.115 ns (fast) | +0.106 ns (fast) | sign-off |
| worst setup class at 140 MHz | - | timing error detector into the asymmetry compensator, +0.398 ns | sample ring into the defect queue, +0.465 ns; error detector into the compensator, +0.481 ns | sample ring into its read control, +0.116 ns; compensator into its registers, +0.283 ns | make path-classes |
| worst hold class | - | not recorded | packer into FIFO bank 1's A_DIN, +0.128 ns | lock detector into the loop registers' scan input, +0.136 ns | make path-classes |
| wire length, routed | - | 1,425,530 um | 1,427,881 um | 1,364,579 um | sign-off |
| power, workload, 115 / 140 MHz | - | 26.01 / 30.86 mW | 26.64 / 31.59 mW | 26.04 / 30.89 mW | sign-off |
| static IR drop per rail, 115 / 140 MHz | 3% | 0.07 / 0.09% | 0.08 / 0.10% | 0.10 / 0.12% | sign-off |
| insertion delay, adc_clk / dec_clk, slow | 2.7 ns | 1.86 / 1.58 ns | 1.82 / 1.58 ns | 1.71 / 1.05 ns | make clock-report |
| skew within a domain, SRAM pins and spare flops included, slow | 0.6 ns | 0.144 ns (adc_clk) | 0.191 ns (adc_clk) | 0.154 ns (dec_clk), 0.141 (adc_clk) | make clock-report |
| port registers about their mean | 300 ps | 0.11 ns (scan_clk) | 0.14 ns | 0.13 ns | sign-off |
| hold buffers, share of cell area | below 8% | 0.83% (391 cells) | 0.78% (377 cells) | 0.72% (365 cells) | make hold-buffers |
| spare cells: share of cell area, farthest site | 2.5 to 3.5%, 200 um | 3.20%, 193.1 um | 3.20% (1,019 cells), 193.1 um | 3.06% (965 cells in 37 clusters), 185.2 um | make spare-report |
| throughput, DVD 8x workload, 115 / 140 MHz | 209 / 254 Mb/s | 209.30 / 254.81 Mb/s | 209.30 / 254.81 Mb/s | 209.30 / 254.81 Mb/s | sign-off |
| bit errors after lock, workload | 0 | 0 | 0 | 0 | sign-off |
| DVD 1x at 140 MHz, W = 10.70, RTL | lock, 0 bit errors | lock acquired, 0 | flag set at line 335, 0 (same RTL for both layouts) | the same | make grade140-slow |
| loop delay | 9 cycles | 7 cycles | 7 cycles (loop unchanged) | the same | unit loop_delay_tb |
| scan shift, eight chains | every chain intact | 8 of 8 | 8 of 8, 398 or 399 flops each | 8 of 8, 398 or 399 flops each | make scan-shift |
| no control output X after each reset | none | none | none (RTL, synthesized, routed) | none | make reset-x |
| synthesized cells | 93,000 at most | 24,606 (23,943 logic) | 24,664 (23,967 logic) | the same netlist | sign-off |
| placed cells | about 31,000 | 29,385 placed, 30,284 final | 29,488 placed, 30,156 final | 29,050 placed, 30,090 final | make place, sign-off |
| coverage, lines / branches | 90% | 97.5% / 95.8% | 97.5% / 95.8% | the same RTL | sign-off |
| mutants, all / control | 85% / 70% | 93% / 95% | 93% / 95% | the same RTL | sign-off |

The compact outline costs little: its wires are 4% shorter, so power is
0.6 mW lower than the standard's at both grades, but its worst setup path
at 140 MHz has 0.116 ns left against the standard's 0.465 ns, and IR drop
rises to 0.12%. Its routing is tighter too: two overflowing tracks at the
trial global route and one after the tree, against none on the standard
outline, and detailed routing ends clean on both.

Timing is signed off at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners with extracted parasitics, OCV 5% and the
specification's clock uncertainty. The kit characterizes the SRAMs fast at
-55 C, so every fast-corner figure into or out of an SRAM rests on that
view. The design is one flat level, so flat timing across a hierarchy does
not arise. Hold does not depend on the period, so both grades have the
same hold figures.

The placed cell count without spares, 28,469 on the standard outline and
28,085 on the compact one after placement repair, stays below the planned
31,000. The units around the equalizer came out smaller than the first
estimate, each pair of taps adds about 1,250 placed cells, and 13 taps is
the most the specification allows, so 13 comes nearest. The design is
neither padded nor cut to reach the estimate, and the spare cells are
counted apart from it.

Known limits: scan capture is timed only by the project's own analysis
(`make path-classes`), not signed off; the three SPEF views carry the
platform's one set of extraction rules; the reset synchronizers' scan
bypass is built of gates, so resets must be held while scan_mode changes;
three mutants survive that cannot change any port (Butterwort-TR
verification, Mutants and coverage); 327 (standard) and 323 (compact) of
10,648 RTL compare points rest on 20,000 random cycles rather than a proof,
as in earlier releases; release runs leave out the kit's extra DRC rules
(they run in `make signoff`) and metal density is not judged. At 140 MHz: the sample ring banks'
own cycle time is not given by their views or data, so it is unchecked
(design review G11); the lowest channel rate rises to 17.5 Mb/s, so CD 4x
needs the 115 MHz grade; the testbench's stall run fails at 7.0 ns and
below, so it cannot judge a faster grade. Peak-fill register: a peak
between a read of 0x04 and the write that clears it is seen by neither,
since there is no read-and-clear (design review P3); the one-edge meetings
of a write or a read with a new peak are checked by the unit testbench
only (design review E5). Spare cells: the spare-cell report reads the
routed DEF, which carries no dont_touch, so the finish stage checks that on
the database instead; no simulation drives a spare, which stays tied until
a fix uses it. Servo lock qualifier: the DVD 1x run at 140 MHz reads the
lock flag inside the design, so it runs on the RTL only; the top-level
bench meets the short hold that only the mask with the queue empty and the
flag at 0 gets wrong in one run only, the adc reset run's second case,
which is timed for it, while the unit bench covers it with random stimulus
as well; the model check of each run stops at an adc reset and starts again
with the second case, so the edges around the reset itself are judged by
the ports check and the four-state reset check alone. Compact outline: the
locked limits files call the die-area goal 20% below the standard's die in
a comment, while 1,600,000 um2 is 19.7% below it (design review C5); the
value is the one judged, and the layout is 20.4% below. Its slack before
the clock tree moved by more than a nanosecond between small changes of
the floorplan (run record compact_trials), so the placed slack did not
decide between arrangements, and the chosen layout closes with the least
setup margin of the four configurations (+0.116 ns at 140 MHz).

## RTL freeze

The RTL was frozen at commit aa3f499 for release 1.0. The freeze was lifted
for the 140 MHz grade only, for the two-cycle sample ring read and rp kept
in a register (design review G1 to G17), and the RTL is frozen again at
commit c304f89. Release 1.2 kept rtl/ and tb/ as they were and built the
peak-fill change from a patch on a copy of them, and at commit 45f855f that
change was folded into rtl/ and tb/. Release 1.4 likewise kept rtl/ and tb/
and carried the servo lock qualifier as a patch on a copy. At commit
411305c the servo fix is folded into rtl/, tb/, the model and the case
writer, byte for byte the patched files that release 1.4 signed off, and
the RTL is declared frozen again at that commit. A later RTL change needs a
reason from a run record, a design review finding or a failing test.

Release 2.0's sizes (run release_2_0):

| figure | standard outline | compact outline |
|---|---|---|
| die | 1723.68 x 1156.68 um, 1.994 mm2, frozen since release 1.0 | 1536.96 x 1031.94 um, 1.586 mm2 |
| core | 1700.64 x 1134.00 um, 1.929 mm2, 54.12% filled at first placement with the spares | 1513.92 x 1009.26 um, 1.528 mm2, 68.26% filled at first placement with the spares |
| synthesized cells | 24,664 (23,967 logic) | the same netlist |
| placed cells (after placement repair) | 29,488, of which 1,019 spares | 29,050, of which 965 spares |
| final cells (after clock trees, hold repair, routing and the hold ECO, no fill) | 30,156 | 30,090 |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit benches, the station 5 registers' bench and the servo_lock
bench among them, with the ring read assertions' fault case and the ring
testbench's mutant, the reference model's self-test, `signoff run
signoff/butterwort_tr.toml --only lock,design,bench,coverage,mutants`, the
same with signoff/butterwort_tr_140.toml for lock, design and bench, the
station 5 bench on its two faulty register files, the servo_lock bench on
its three faulty masks, the RTL run of DVD 1x at 140 MHz (W = 10.70) with
its fault runs, synthesis through detailed placement, the floorplan and
scan check with its failure on a bad input, the equivalence proof of the
placed netlist, the early sign-off run on the placed DEF for both grades,
and then the compact outline's placement, floorplan check, its failures on
two bad inputs (the standard's utilization, a ring bank turned by 90
degrees) and early sign-off runs at both grades.

`make signoff` (outside CI) runs the unit benches and the top-level runs,
lays out both outlines to GDS with their hand-off views, draws each routed
block and its spare cells, runs the floorplan check and the project's own
checks on each, each with its fault case (the spare-cell report and the
base layers against each outline's digest among them), signs off
signoff/butterwort_tr.toml and signoff/butterwort_tr_140.toml side by side
and then signoff/butterwort_tr_compact.toml and
signoff/butterwort_tr_compact_140.toml, each recorded in runs/signoff.csv,
and ends with the worst paths by class at both periods for both layouts.
Every layout target takes `LAYOUT=compact` for the compact outline, which
builds in build/flow_compact, build/views_compact and build/checks_compact.
Other targets: `make bench`, `make unit`, `make place`, `make gds`, `make
handoff`, `make trial-route` (a global route of the placed layout with its
congestion report and picture), `make path-classes`, `make spare-report`,
`make spare-image`, `make base-layers` (writes the digest of the routed
layout's base layers) and `make base-layers-check`, `make read-time
CONFIG=name` and `make read-time-all` (each ring macro's read against one
adc_clk period, Butterwort-TR verification, Read time of the ring macros),
`make doc-tables` (the generated pin and scan chain tables in doc/), `make
cases` (regenerates tests/cases from the reference model) and `make model`
(the two Murphi models).

eco/eco.mk holds the steps that any ECO on a frozen routed block shares:
`make eco-src` applies the patch named by ECO_PATCH to a copy of rtl/,
tb/, model/, tests/gen/ and the design files and writes the copy's cases
with the patched model, `eco-synth` synthesizes the copy, and
`eco-handoff`, `eco-views-fault` and `eco-checks` run the base's views and
checks on the ECO's netlist and database, all under build/eco. A checksum
guard fails these steps if they change the start's netlist or database. No
ECO is defined on the head (ECO_PATCH is empty), so each of these targets
fails at once and says so. Release 1.4's own targets are run from its
commit, 275a65a.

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
| flow/ | layout stages and settings, each outline's settings file (flow/outlines/, with the compact trials' arrangements), the hand-off views |
| eco/ | make include of the steps that an ECO shares |
| scripts/ | CI steps, own checks, GDS stream and read-back, path reports, pictures, table generator |
| tools/ | everything that names the tools |
| signoff/ | sign-off configurations of both outlines at both grades, and their locked limits |
| runs/ | table of runs, run records, sign-off record |
