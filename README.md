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

**Release 1.2 is commit 5ef8fdd.** It is release 1.1's routed block with
one late functional change built in as an ECO: station 5 gains a peak-fill
register at address 0x04, the highest level of the bit FIFO since
adc_rst_n or since the register was last written (interface
specification, Station 5). At that commit the change was a patch applied
to a copy of the RTL and testbench, and the ECO's layout stage built its
cones into release 1.1's routed database with every start cell locked: 206
cells added (188 cone gates, 11 scan flops, five data buffers and two clock
leaf buffers), 54 dead gates removed, no cell moved or resized, 442 nets
rerouted (run record eco_peak_fill). The change has since been folded into
rtl/ and tb/ (see RTL freeze).

On a clean checkout of 5ef8fdd with an empty build folder, `make signoff`
rebuilt release 1.1 and the ECO and ended in SIGNOFF PASS for all four
configurations: release 1.1's layout at 115 and 140 MHz (29 checks each)
and the ECO layout at 115 and 140 MHz (30 checks each, the frozen check
and the ECO's goals included). Every one of the project's own checks and
their fault cases passed on both layouts, and `signoff run --release` then
passed for all four. This is run release_1_2. The base configurations'
figures equal release 1.1's record.

No release is tagged in this repository, so a release is named by its
commit:

| release | commit | speed grades | release run |
|---|---|---|---|
| 1.0 | f0d1dd6 | 115 MHz | release_1_0 |
| 1.1 | 84da1b0 | 115 and 140 MHz | release_1_1 |
| 1.2 | 5ef8fdd | 115 and 140 MHz, release 1.1's layout with the peak-fill ECO | release_1_2 |

Each release is rebuilt from its own commit, against the locked files of
its time, which are that commit's own rtl/, tb/ and limits: take a clean
checkout of the commit, start from an empty build folder and run `make
signoff`. The head's lock holds the folded RTL and testbench, so no earlier
release is rebuilt or signed off from the head.

Closed: the trial netlist, the first full pass, the plan reviews, timing
closure on the frozen outline with the die-area goal, the hand-off views
with release 1.0, the 140 MHz speed grade with release 1.1, and the
peak-fill ECO with release 1.2: the interface specification's register
row and meetings with their review (design review E1 to E5 and P1 to P12),
the reference model, the unit testbench of station 5's registers and the
top-level checks in the patched copy, the ECO stage and its sign-off at
both grades (run release_1_2), and the RTL run of DVD 1x at 140 MHz, W =
10.70 (design review G2: lock acquired, no bit errors after lock). Open:
nothing; no item is pending (there is no signoff/pending file). The known limits are listed below and in
the verification plan.

![ECO cells on the routed block](doc/images/eco_routed.png)

Release 1.2's routed block with the ECO's 206 added cells highlighted,
drawn by `make eco-image` at commit 5ef8fdd, beside release 1.1's routed
picture above; the close view is doc/images/eco_close.png. All 206 new
cells lie in the north-east corner above the FIFO's first bank (x 1,366 to
1,515 um, y 854 to 1,111 um), beside station 5 and the FIFO's write side.

Release 1.2 (the ECO) beside release 1.1. Both are from run release_1_2 on
commit 5ef8fdd, whose base figures equal release 1.1's own release run
(release_1_1, commit 84da1b0) except where a row names another run.

| target | limit | release 1.1, 115 MHz | release 1.1, 140 MHz | release 1.2, 115 MHz | release 1.2, 140 MHz | run, commit |
|---|---|---|---|---|---|---|
| setup, func and shift, every corner | met | +2.041 ns | +0.488 ns | +1.944 ns | +0.391 ns | release_1_2, 5ef8fdd |
| hold, func and shift, every corner | met | +0.136 ns (fast corner) | the same | +0.136 ns (fast corner) | the same | release_1_2, 5ef8fdd |
| die area (goal) | 1,993,750 um2 | 1,993,746 um2 | the same | 1,993,746 um2 | the same | release_1_2, 5ef8fdd |
| throughput, DVD 8x workload | 209 / 254 Mb/s | 209.30 Mb/s | 254.81 Mb/s | 209.30 Mb/s | 254.81 Mb/s | release_1_2, 5ef8fdd |
| bit errors after lock, workload | 0 | 0 | 0 | 0 | 0 | release_1_2, 5ef8fdd |
| DVD 1x at 140 MHz, W = 10.70, RTL | lock, 0 bit errors | - | lock acquired, 0 | - | not run on the patched RTL (the ECO changes no datapath) | make grade140-slow, 5ef8fdd |
| loop delay | 9 cycles | 7 cycles | 7 cycles | 7 cycles (loop unchanged) | the same | unit loop_delay_tb, c304f89 |
| insertion delay, adc_clk / dec_clk, slow | 2.7 ns | 1.95 / 1.54 ns | the same tree | 1.94 / 1.54 ns | the same tree | make clock-report, make eco-checks, release_1_2, 5ef8fdd |
| skew within a domain, SRAM pins included | 0.6 ns | 0.22 ns (adc_clk, slow) | the same tree | 0.22 ns (adc_clk, slow) | the same tree | make clock-report, make eco-checks, release_1_2, 5ef8fdd |
| port registers about their mean | 300 ps | 0.03 ns functional, 0.14 ns scan_clk | the same | 0.03 ns functional, 0.14 ns scan_clk | the same | release_1_2, 5ef8fdd |
| hold buffers | below 8% of cell area | 0.88% (427 cells) | the same | 0.88% (427 cells; the ECO added none) | the same | make hold-buffers, make eco-checks, release_1_2, 5ef8fdd |
| static IR drop per rail | 3% | 0.08% (25.09 mW) | 0.10% (29.75 mW) | 0.08% (25.13 mW) | 0.10% (29.80 mW) | release_1_2, 5ef8fdd |
| utilization at first placement | 53% | 53.30% | the same | not placed again (ECO) | - | release_1_1, 84da1b0 |
| scan shift, eight chains | every chain intact | 8 of 8 | the same | 8 of 8 (chain 7 holds 396 flops) | the same | make scan-shift, make eco-checks, release_1_2, 5ef8fdd |
| no control output X after each reset | none | none (RTL, synthesized, routed) | the same | none (patched RTL, synthesized, routed) | the same | make reset-x, make eco-checks, release_1_2, 5ef8fdd |
| placed cells | about 31,000 | 28,126 placed, 29,297 final | the same | 29,449 final | the same | release_1_2, 5ef8fdd |
| ECO: cells moved / added / nets rerouted (goals) | 0 / 245 / 605 | - | - | 0 / 206 / 442 | the same | release_1_2, 5ef8fdd |
| equalizer taps | 7 to 13 | 13 | 13 | 13 | 13 | trial_taps13 |
| synthesized cells | 93,000 at most | 24,550 (23,832 logic) | the same | 24,606 (23,943 logic) | the same | release_1_2, 5ef8fdd |
| coverage, lines / branches | 90% | 97.5% / 95.8% | the same RTL | 97.5% / 95.8% | the same RTL | release_1_2, 5ef8fdd |
| mutants, all / control | 85% / 70% | 93% / 95% (28 of 30, 19 of 20) | the same RTL | 93% / 95% (28 of 30, 19 of 20) | the same RTL | release_1_2, 5ef8fdd |

What the ECO costs: the peak-fill compare (write pointer, level
subtraction, compare with the stored peak, 28 to 29 cells deep) is now
the worst adc_clk class at 140 MHz, +0.391 ns against release 1.1's
+0.488 ns; every other class is as it was. Hold, the clock trees, the hold
buffers and the IR drop are unchanged within a few ps and a few
hundredths of a percent; power rises by 0.04 to 0.05 mW. Release 1.1's
own release run read 90% (27 of 30) for the mutants; run release_1_2
reads 28 of 30 for both RTLs, one of the two uncaught proved equivalent
and one set aside by sign-off, and names the same three survivors for
both (Butterwort-TR verification, Mutants and coverage).

Timing is signed off at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners with extracted parasitics, OCV 5% and the
specification's clock uncertainty. The kit characterizes the SRAMs fast at
-55 C, so every fast-corner figure into or out of an SRAM rests on that
view. The design is one flat level, so flat timing across a hierarchy does
not arise. Hold does not depend on the period, so both grades have the
same hold figures.

The placed cell count, 28,126 after placement repair and 29,297 routed
(29,449 with the ECO), stays below the planned 31,000. The units around the equalizer came out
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
below, so it cannot judge a faster grade. Peak-fill register: a peak
between a read of 0x04 and the write that clears it is seen by neither,
since there is no read-and-clear (design review P3); the one-edge meetings
of a write or a read with a new peak are checked by the unit testbench
only, since the ports can't put them on one edge (design review E5).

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
views from the head's rtl/, runs the project's own checks and each one's
fault case, signs off signoff/butterwort_tr.toml (115 MHz) and
signoff/butterwort_tr_140.toml (140 MHz) side by side, each recorded in
runs/signoff.csv, and ends with the worst paths by class at both periods.
Other targets: `make bench`, `make unit`, `make place`, `make gds`, `make
handoff`, `make path-classes`, `make doc-tables` (the generated pin and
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
