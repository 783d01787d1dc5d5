Release 2.0
===========

Release 2.0 of Butterwort-TR is commit 3b29996. It folds release 1.4's servo lock qualifier into
the RTL and lays the block out twice from it: the standard outline anew on release 1.3's outline,
pins, macros, grid and spare grid, and a compact outline of 1,586,051 um2 (design specification,
Compact outline; run record compact_trials). Both were signed off at both grades from a clean
clone of that commit with an empty build folder:

.. code-block:: text

    make signoff                                                                     23 min 54 s
    signoff run signoff/butterwort_tr.toml --release -j 7 --out build/release/butterwort_tr
    signoff run signoff/butterwort_tr_140.toml --release -j 7 --out build/release/butterwort_tr_140
    signoff run signoff/butterwort_tr_compact.toml --release -j 7 --out build/release/butterwort_tr_compact
    signoff run signoff/butterwort_tr_compact_140.toml --release -j 7 --out build/release/butterwort_tr_compact_140
                                            (in two pairs, each side by side, 30 s apart)   9 min 36 s

``make signoff`` ran the unit benches and the top-level runs, synthesized the folded RTL once, and
for each outline built the layout to GDS, ran the floorplan check with its faulty inputs, drew the
routed block and its spare cells, wrote the hand-off views and read each one back, and ran the
project's own checks with each one's fault case: the clock report, hold buffers, scan shift,
four-state reset, the spare-cell report, the base layers against the outline's committed digest,
the view checks and the GDS check. It then signed off the standard outline's two configurations
side by side with ``--record``, then the compact's, which wrote their rows into runs/signoff.csv,
and ended with the path classes at both periods on both layouts. The clean rebuild gave the same
base layers as both committed digests, component for component, and the same spare-cell pictures,
byte for byte. No item was pending (no signoff/pending file).

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:     PASS  record       18 of 18 items passed     (each of the four)
                   SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

    standard       FLOORPLAN PASS
                   PASS  adc_clk slow insertion delay 1.824 ns (mean 1.739), at most 2.7
                   PASS  adc_clk slow skew 0.191 ns over 2567 sinks with 6 SRAM clock pins and 82 spare flops, at most 0.6
                   PASS  hold buffers 0.78% of the standard-cell area with the spare cells (377 cells, 3625.2 um2), limit below 8%
                   PASS 3190 scan flops in build/flow/12_finish.v, all 8 chains of the stitch report hold them
                   SCAN SHIFT PASS: 8 chains, 862 shift cycles
                   RESET X PASS     (RTL, synthesized netlist, routed netlist)
                   PASS  spare area 3.20% of the standard-cell area, planned 2.5 to 3.5%
                   PASS  farthest site 193.140 um from its nearest cluster centre, limit 200 um
                   PASS  base layers of build/flow/12_finish.def match doc/base_layers.txt: 103406 components,
                         sha256 913aaf210ba9753bd04744cb2d1b84a3db11042cc0eb72f80d636439625b6717
    compact        FLOORPLAN PASS
                   PASS  adc_clk slow insertion delay 1.713 ns (mean 1.621), at most 2.7
                   PASS  adc_clk slow skew 0.141 ns over 2563 sinks with 6 SRAM clock pins and 78 spare flops, at most 0.6
                   PASS  hold buffers 0.72% of the standard-cell area with the spare cells (365 cells, 3333.1 um2), limit below 8%
                   PASS 3186 scan flops in build/flow_compact/12_finish.v, all 8 chains of the stitch report hold them
                   SCAN SHIFT PASS: 8 chains, 862 shift cycles
                   RESET X PASS     (RTL, synthesized netlist, routed netlist)
                   PASS  spare area 3.06% of the standard-cell area, planned 2.5 to 3.5%
                   PASS  farthest site 185.190 um from its nearest cluster centre, limit 200 um
                   PASS  base layers of build/flow_compact/12_finish.def match doc/base_layers_compact.txt: 71416 components,
                         sha256 0b6f1613254f2302b67ec43a40d9484c6f167ad20376bec1c814746ab3a7c86e

Each fault case failed as it must on both outlines, the compact floorplan's two among them:

.. code-block:: text

    FAIL  utilization 68.26% before repair, outline compact: 53.0% within 1.5 points
    FAIL  macro u_ring.u_bank0.u_sram is turned (R270): its upright Metal4 supply pins would run along the Metal5 stripes
    check_floorplan rejects every bad input for outline compact, as it must
    FAIL  spare area 1.52% of the standard-cell area, planned 2.5 to 3.5%
    spare report rejects the layout without a cluster, the one without half of them and the loaded nand2, as it must

Figures
-------

===========================================  ===================  =================  ================  ================
figure                                       standard, 115 MHz    standard, 140 MHz  compact, 115 MHz  compact, 140 MHz
===========================================  ===================  =================  ================  ================
die area                                     1,993,746 um2        the same           1,586,051 um2     the same
setup slack, worst of every mode and corner  +2.018 ns            +0.465 ns          +1.669 ns         +0.116 ns
hold slack, worst of every mode and corner   +0.115 ns            +0.115 ns          +0.106 ns         +0.106 ns
throughput, DVD 8x workload                  209.30 Mb/s          254.81 Mb/s        209.30 Mb/s       254.81 Mb/s
bit errors after lock                        0                    0                  0                 0
power, DVD 8x workload                       26.64 mW             31.59 mW           26.04 mW          30.89 mW
static IR drop, worst rail                   0.081%               0.096%             0.100%            0.120%
wire length, routed                          1,427,881 um         the same           1,364,579 um      the same
cells, placed / final                        29,488 / 30,156      the same           29,050 / 30,090   the same
coverage, lines / branches                   97.5% / 95.8%        the same RTL       the same RTL      the same RTL
mutants, all / control                       28 of 30 / 19 of 20  the same RTL       the same RTL      the same RTL
===========================================  ===================  =================  ================  ================

One netlist serves both layouts: 24,664 synthesized cells (23,967 logic). Every figure above equals
that of the head's sign-off runs at d316c4b, from which the README and the integration notes took
theirs, so the rebuild from a clean clone reproduced the layouts exactly. The standard outline's
power is 0.6 mW above release 1.3's (26.01 and 30.86 mW), and its record rows replaced release
1.3's.

Not checked
-----------

As in earlier releases, the release runs leave out the kit's extra DRC rules, which sign-off skips
on a release of over 10,000 cells (they ran in ``make signoff``), and metal density is not judged.
The SRAMs are black boxes to DRC. Scan capture is timed only by ``make path-classes``. The
equivalence check proves all but 327 (standard) and 323 (compact) of 10,648 compare points and
rests those (the first named are Farrow coefficient registers) on 20,000 random cycles, as
sign-off notes.

Two figures of this run are this run's only. A later clean rebuild of the same commit gave 27 of
30 mutants over all modules (90%, survivors 4, 7 and 12; 19 of 20 in control logic, the same), and
461 (standard) and 456 (compact) compare points on random cycles. Both figures vary from run to
run: mutant 4's first proof runs under a fixed processor-time limit, and the equivalence check's
SAT sweep may end without a result (Butterwort-TR verification, Mutants and coverage, and
Netlists).
