Release 2.1
===========

Release 2.1 of Butterwort-TR is commit 401ea37. It adds the two-macro derivative to release 2.0's two
layouts: the sample ring on one 1024x64 macro and the bit FIFO on one two-port 1024x32 macro, the same
function bit for bit, laid out as the two-macro layout and signed off at 115 MHz only (design
specification, Two-macro derivative; design review D1 to D5; run record twomacro_trials). Release
2.0's standard and compact layouts are rebuilt from the same RTL and keep their base layers. All
five configurations were signed off from a clean clone of that commit with an empty build folder:

.. code-block:: text

    make signoff                                                                     84 min 52 s
    signoff run signoff/butterwort_tr.toml --release -j 7 --out build/release/butterwort_tr
    signoff run signoff/butterwort_tr_140.toml --release -j 7 --out build/release/butterwort_tr_140
    signoff run signoff/butterwort_tr_compact.toml --release -j 7 --out build/release/butterwort_tr_compact
    signoff run signoff/butterwort_tr_compact_140.toml --release -j 7 --out build/release/butterwort_tr_compact_140
    signoff run signoff/butterwort_tr_twomacro.toml --release -j 7 --out build/release/butterwort_tr_twomacro
                             (the first four in two pairs, each side by side, 30 s apart)   21 min 44 s

``make signoff`` ran the unit benches (the two-macro ring and FIFO benches among them) and the
top-level runs, synthesized the six-macro netlist and the two-macro netlist, built the three layouts
to GDS, ran each floorplan check with its faulty inputs, drew each routed block and its spare cells,
wrote the hand-off views and read each one back, and ran the project's own checks with each one's
fault case on each layout: the clock report, hold buffers, scan shift, four-state reset, the
spare-cell report, the base layers against the layout's committed digest, the view checks and the
GDS check. It then ran the read-time check on all five configurations with its fault case, counted
the ring's macro accesses on the workload for both memory sets, signed off the standard outline's
two configurations side by side with ``--record``, then the compact's, then the two-macro
configuration alone, which wrote their rows into runs/signoff.csv, and ended with the path classes
of each layout. The CI test (``.ci/run`` on another clean clone of the same commit, 33 steps) ran
beside the first 23 minutes of ``make signoff`` and passed. No item was pending (no signoff/pending
file).

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_twomacro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:     PASS  record       18 of 18 items passed     (each of the five)
                   SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_twomacro: 30 passed; not applicable: frozen, rebuilt, levels, faults

    standard       FLOORPLAN PASS
                   PASS  base layers of build/flow/12_finish.def match doc/base_layers.txt: 103406 components,
                         sha256 913aaf210ba9753bd04744cb2d1b84a3db11042cc0eb72f80d636439625b6717
    compact        FLOORPLAN PASS
                   PASS  base layers of build/flow_compact/12_finish.def match doc/base_layers_compact.txt: 71416 components,
                         sha256 0b6f1613254f2302b67ec43a40d9484c6f167ad20376bec1c814746ab3a7c86e
    two-macro      FLOORPLAN PASS
                   PASS  adc_clk slow insertion delay 1.528 ns (mean 1.458), at most 2.7
                   PASS  adc_clk slow skew 0.134 ns over 2603 sinks with 2 SRAM clock pins and 80 spare flops, at most 0.6
                   PASS  dec_clk slow insertion delay 1.116 ns (mean 1.106), at most 2.7
                   PASS  dec_clk slow skew 0.080 ns over 178 sinks with 1 SRAM clock pins and 3 spare flops, at most 0.6
                   PASS  hold buffers 0.94% of the standard-cell area with the spare cells (382 cells, 4229.4 um2), limit below 8%
                   PASS 3194 scan flops in build/flow_twomacro/12_finish.v, all 8 chains of the stitch report hold them
                   SCAN SHIFT PASS: 8 chains, 864 shift cycles
                   RESET X PASS     (RTL, synthesized netlist, routed netlist)
                   PASS  spare area 3.17% of the standard-cell area, planned 2.5 to 3.5%
                   PASS  farthest site 170.070 um from its nearest cluster centre, limit 200 um
                   PASS  base layers of build/flow_twomacro/12_finish.def match doc/base_layers_twomacro.txt: 99908 components,
                         sha256 1531a33356c862c5ae459496e718d2533661e424c36a84fa0857b3805891f4e3

Every figure of the standard and compact layouts' project checks and sign-off runs is that of run
release_2_0 (README, and run record release_2_0), but the two that vary from run to run (below). The
two-macro layout's figures are those of its first sign-off run before the release commit (run record
twomacro_trials, Chosen layout at sign-off), every one, and its record row in runs/signoff.csv is
unchanged by this run. The rebuild left runs/signoff.csv as committed, byte for byte.

Each fault case failed as it must on each layout. The two-macro layout's, as printed:

.. code-block:: text

    FAIL  utilization 53.12% before repair, outline twomacro: 68.3% within 1.5 points
    FAIL  u_ring.held_valid_q$_DFFE_PP0P_ is a sg13g2_dfrbpq_1, not a scan flop
    FAIL  macro u_ring.u_bank.u_sram is turned (R270): its upright Metal4 supply pins would run along the Metal5 stripes
    check_floorplan rejects every bad input for outline twomacro, as it must
    clock report rejects the late SRAM clock, as it must
    hold buffer check rejects the over-repaired layout, as it must
    scan shift rejects the short chain, as it must
    FAIL u_ring.held_valid_q$_DFFE_PP0P_ is on no chain and kept out of scan by no setting
    scan shift rejects the wrong list of plain flops, as it must
    four-state reset check rejects the run without adc_rst_n, as it must
    spare report rejects the layout without a cluster, the one without half of them, the loaded nand2 and the inverted scan input, as it must
    base layer check rejects the moved fill cell, as it must
    view checks reject the missing pin, the missing clock arcs, the missing net and the wrong func period, as they must
    gds check rejects the GDS without an SRAM master, as it must

Read time of the ring macros
----------------------------

``make read-time-all`` and ``make read-time-fault`` (Butterwort-TR verification, Read time of the
ring macros), worst macro of each configuration:

.. code-block:: text

    read time butterwort_tr: PASS, 4 ring macros, worst margin +1.648 ns at u_ring.u_bank2.u_sram against 8.695 ns
    read time butterwort_tr_140: PASS, 4 ring macros, worst margin +0.095 ns at u_ring.u_bank2.u_sram against 7.142 ns
    read time butterwort_tr_compact: PASS, 4 ring macros, worst margin +1.649 ns at u_ring.u_bank0.u_sram against 8.695 ns
    read time butterwort_tr_compact_140: PASS, 4 ring macros, worst margin +0.096 ns at u_ring.u_bank0.u_sram against 7.142 ns
    read time butterwort_tr_twomacro: PASS, 1 ring macros, worst margin +0.689 ns at u_ring.u_bank.u_sram against 8.695 ns
    read time: all 5 configurations passed
    read time butterwort_tr_twomacro: FAIL, 1 ring macros, worst margin -0.864 ns at u_ring.u_bank.u_sram against 7.142 ns
    read time check rejects the read longer than the period, as it must

The six-macro layouts' 140 MHz margin, which the specification's open item on the ring banks' cycle
time (design review G11) lacked, is 0.095 ns on the standard layout and 0.096 ns on the compact.

Ring macro accesses and power
-----------------------------

``make ring-accesses`` on the DVD 8x workload (43,329 adc_clk cycles) for both memory sets:

.. code-block:: text

    ring banks: 43329 cycles, 0.5000 writes, 0.4993 reads, 0.0000 held reads per cycle
    ring twomacro: 43329 cycles, 0.2500 writes, 0.2496 reads, 0.2496 held reads per cycle

Workload power at 115 MHz from the sign-off runs, slow corner:

=====================================  ===============  ===============  ===============
figure                                 standard         compact          two-macro
=====================================  ===============  ===============  ===============
total                                  26.64 mW         26.04 mW         25.14 mW
in the SRAM macros                     3.09 mW (six)    3.09 mW (six)    3.42 mW (two)
in the clock trees                     6.75 mW          6.17 mW          5.49 mW
wire length, routed                    1,427,881 um     1,364,579 um     1,215,656 um
static IR drop, worst rail             0.081%           0.100%           0.077%
=====================================  ===============  ===============  ===============

The design specification's estimate from the typical views' per-operation figures and the accesses
above (Power estimate) gives 5.82 mW for the one 1024x64 against 4.50 mW for the four ring banks, a
typical-view estimate. Sign-off's slow-corner figures, ring and FIFO macros together, are lower than
that for both memory sets, and the two-macro layout's is 0.33 mW above the six-macro layouts'.

Figures
-------

===========================================  ===================  =================  ================  ================  ===================
figure                                       standard, 115 MHz    standard, 140 MHz  compact, 115 MHz  compact, 140 MHz  two-macro, 115 MHz
===========================================  ===================  =================  ================  ================  ===================
die area                                     1,993,746 um2        the same           1,586,051 um2     the same          1,840,880 um2
setup slack, worst of every mode and corner  +2.018 ns            +0.465 ns          +1.669 ns         +0.116 ns         +1.344 ns
hold slack, worst of every mode and corner   +0.115 ns            +0.115 ns          +0.106 ns         +0.106 ns         +0.108 ns
FIFO read into its capture register, slow    +2.447 ns            the same           +2.539 ns         the same          +1.620 ns
ring macro read margin (read-time check)     +1.648 ns            +0.095 ns          +1.649 ns         +0.096 ns         +0.689 ns
throughput, DVD 8x workload                  209.30 Mb/s          254.81 Mb/s        209.30 Mb/s       254.81 Mb/s       209.30 Mb/s
bit errors after lock                        0                    0                  0                 0                 0
power, DVD 8x workload                       26.64 mW             31.59 mW           26.04 mW          30.89 mW          25.14 mW
static IR drop, worst rail                   0.081%               0.096%             0.100%            0.120%            0.077%
wire length, routed                          1,427,881 um         the same           1,364,579 um      the same          1,215,656 um
cells, synthesized (logic)                   24,664 (23,967)      the same           the same netlist  the same          24,244 (23,474)
cells, placed / final                        29,488 / 30,156      the same           29,050 / 30,090   the same          28,180 / 28,963
coverage, lines / branches                   97.5% / 95.8%        the same RTL       the same RTL      the same RTL      97.4% / 95.8%
mutants, all / control                       27 of 30 / 19 of 20  the same           the same          the same          27 of 30 / 19 of 20
random compare points of the final netlist   461 of 10,648        461 of 10,648      456 of 10,648     456 of 10,648     461 of 10,026
===========================================  ===================  =================  ================  ================  ===================

The mutant and compare-point figures are those of ``make signoff``'s runs; the release runs' are
given below.

Figures that vary from run to run
---------------------------------

Mutants: 27 of 30 over all modules (90%) and 19 of 20 in control logic (95%) in every sign-off run of
``make signoff``, on all five configurations. Survivors 4, 7 and 12 (six-macro) and 4, 6 and 11
(two-macro, where the draw numbers the variant's files), and 101 (102 on the two-macro) in control
logic. Mutant 4's first proof was stopped at its processor-time limit in each run, so it stayed a
survivor (Butterwort-TR verification, Mutants and coverage). Run release_2_0 gave 28 of 30 on the
same six-macro RTL. The --release runs gave 28 of 30 (93%) on the four six-macro configurations, where mutant 4's
first proof ended with its result (survivors 7 and 12, and 101), and 27 of 30 again on the two-macro
configuration, where it was stopped at its 14 s limit as in make signoff.

Equivalence of the final netlist to the RTL: 461 of 10,648 compare points rested on 20,000 random
cycles on the standard layout, 456 on the compact and 461 of 10,026 on the two-macro layout, in each
configuration's run of ``make signoff``, with the SAT sweep's log empty in each. Run release_2_0 gave
327 and 323, and the two-macro layout's first sign-off run 328. In the --release runs the sweep finished, and 327 (standard), 323 (compact) and 320 (two-macro)
points rested on the random cycles (Butterwort-TR verification, Netlists).

Not checked
-----------

As in earlier releases, the release runs leave out the kit's extra DRC rules, which sign-off skips
on a release of over 10,000 cells (they ran in ``make signoff``), and metal density is not judged.
The SRAMs are black boxes to DRC. Scan capture is timed only by ``make path-classes``. The review
draw of mutants with seed 3 on the two-macro configuration (24 of 30, below the bar of 26) is not
part of sign-off. Its 11 survivors in the shared RTL, and the seed 2 draw's four, were examined
after this run, and unit bench targets were added for those that can change a port of their unit
(Butterwort-TR verification, Mutants and coverage); release 2.1's commit does not hold them.
