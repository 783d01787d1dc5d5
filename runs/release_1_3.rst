Release 1.3
===========

Release 1.3 of Butterwort-TR is commit ac90f0d. It is a new layout of release 1.2's function,
with the peak-fill register in the RTL and 39 clusters of spare cells for later metal-only fixes
(run record spare_cells). It was signed off from a clean clone of that commit with an empty build
folder:

.. code-block:: text

    make signoff                                                                     15 min 40 s
    signoff run signoff/butterwort_tr.toml --release -j 7 --out build/signoff-release/butterwort_tr
    signoff run signoff/butterwort_tr_140.toml --release -j 7 --out build/signoff-release/butterwort_tr_140
                                                        (side by side, 60 s apart)   about 10 min

``make signoff`` ran the unit benches and the top-level runs, synthesized the RTL, built the
layout to GDS with the spare stage, drew the routed block and its spare cells, wrote the hand-off
views and read each one back, and ran the project's own checks and each one's fault case: the
clock report, hold buffers, scan shift, four-state reset, the spare-cell report, the base layers
against the committed digest, the view checks and the GDS check. It then signed off both
configurations side by side with ``--record``, which replaced the base rows of runs/signoff.csv,
and ended with the path classes at both periods. The release runs applied the release bars to the
same build, with no pending item (no signoff/pending file). The clean rebuild gave the same base
layers as the committed digest, component for component.

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:     PASS  record       18 of 18 items passed
                   SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   PASS  record       18 of 18 items passed
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed      (the spare flops and gates need no entry)
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

    PASS  adc_clk slow insertion delay 1.855 ns (mean 1.770), at most 2.7
    PASS  adc_clk slow skew 0.144 ns over 2566 sinks with 6 SRAM clock pins and 82 spare flops, at most 0.6
    PASS  hold buffers 0.83% of the standard-cell area with the spare cells (391 cells, 3837.5 um2), limit below 8%
    PASS  hold buffers 0.86% of the standard-cell area without the spare cells, limit below 8%
    PASS 3188 scan flops in build/flow/12_finish.v, all 8 chains of the stitch report hold them
    SCAN SHIFT PASS: 8 chains, 862 shift cycles
    RESET X PASS     (RTL, synthesized netlist, routed netlist)
    PASS  farthest site 193.140 um from its nearest cluster centre, limit 200 um
    PASS  flop Q to the next scan input only: 97 flops
    spare report: all passed
    PASS  base layers of build/flow/12_finish.def match doc/base_layers.txt: 104042 components,
          sha256 5841f13cd7809fcf320a1589db8665a292779434a12ff8b95390dbf6e4b3ee7c

Each fault case failed as it must, the two new ones among them:

.. code-block:: text

    FAIL  farthest site 379.860 um from its nearest cluster centre, limit 200 um (... nearest r4c2)
    FAIL  gate output open: spare_r0c0_nand2 Y drives spare_r0c0_buf0 A (sg13g2_buf_1)
    spare report rejects the layout without a cluster and the loaded nand2, as it must
    FAIL  base layers: sg13g2_fill_8: 48239 components in both, placed otherwise
    base layer check rejects the moved fill cell, as it must

Figures
-------

=============================================  ======================  ======================
figure                                         115 MHz                 140 MHz
=============================================  ======================  ======================
setup slack, worst of every mode and corner    +1.951 ns               +0.398 ns
hold slack, worst of every mode and corner     +0.110 ns               +0.110 ns
throughput, DVD 8x workload                    209.30 Mb/s             254.81 Mb/s
bit errors after lock                          0                       0
power, DVD 8x workload (clock power)           26.01 mW (6.17)         30.86 mW (7.36)
static IR drop, worst rail                     0.074% (0.80 mV)        0.088% (0.95 mV)
coverage, lines / branches                     97.5% / 95.8%           the same RTL
mutants, all / control                         28 of 30 / 19 of 20     the same RTL
=============================================  ======================  ======================

The layout is one for both grades. Its synthesized netlist has 24,606 cells (23,943 logic). It
places 29,385 cells and ends with 30,284, each count with the 1,018 spares, in 461,836 um2 of
standard cells (447,075 um2 without the spares), over 1,425,529 um of wire. Utilization at first
placement is 54.09%, and 53.33% without the spares.

CI (``make ci``, 15 steps) passed on a clean clone of ac90f0d in 309 s, the DVD 1x run at 140 MHz
on the folded RTL among them (lock acquired, no bit errors after lock).

Not run in the release: the kit's extra DRC rules ran in ``make signoff`` but not in the release
runs, and density was not checked, as for the earlier releases.
