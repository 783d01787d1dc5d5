140 MHz speed grade: closure on one layout
==========================================

The gap on the release layout (run grade140_gap) was -0.524 ns at 7.142 ns, with 309 adc_clk
endpoints below +0.3 ns. We closed the grade in three layout runs and one full sign-off, all on
the frozen outline (flow/outline.tcl unchanged):

1. Trial 1 (uncommitted, RTL of release 1.0). Synthesis and layout at 7.142 ns, and every stage on
   sign-off's cell views. Placement read -0.811 ns with ideal clocks. The read pair select into
   the Farrow filter had become the worst class (-0.81 ns), and the ring banks' read stayed short
   (-0.19 ns), as the gap record predicted.
2. Trial 2 (the RTL of commit c304f89). The two-cycle ring read with its bus register, and rp in
   a register. Placement read -0.070 ns with ideal clocks and 69 endpoints below +0.3 ns. Routed
   with the hold ECO, sign-off's slack and clocks checks gave +0.488 ns at 7.142 ns and +2.041 ns at
   8.695 ns, hold +0.136 ns (``signoff run --only slack,clocks,electrical`` for both
   configurations).
3. ``make signoff`` on a clean clone of a69be53 (failed). The layout was identical to trial 2's
   (same routed DEF). Every own check passed, but the clock report's fault case did not. Its three
   delay cells took the late ring bank to 2.615 ns, under the 2.7 ns insertion limit, because the
   tree's mean arrival had dropped. Only the skew limit tripped, and make stopped before sign-off.
   Commit 9b0e266 gives the faulty input four delay cells.
4. ``make signoff`` on a clean clone of 9b0e266 (run grade140_signoff): SIGNOFF PASS for both
   configurations, recorded in runs/signoff.csv. Its figures are below.

The recorded run took 78 minutes from a clean clone with an empty build folder. Lines from its
sign-off runs:

.. code-block:: text

    PASS  slack        39 of 39 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 409 s
    PASS  drc          3 of 3 items passed, 1932 s
    figures: bench_channel_mbps=209.3 ... power_mw=25.089 period_ns=8.695 setup_slack_ns=2.0411 hold_slack_ns=0.13555
    SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_channel_mbps=254.81 ... power_mw=29.749 period_ns=7.142 setup_slack_ns=0.48807 hold_slack_ns=0.13555
    SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on the layout, and each fault case failed as it must. The clock report gave
1.95 ns of insertion on adc_clk at the slow corner and 0.22 ns of skew. Hold cells are 0.88% of the
cell area (427 cells). The IR drop is 0.08% at 115 MHz and 0.10% at 140 MHz. The sign-off mutant
check drew a new survivor, the read side's word valid flag without its reset; it cannot change a
port, and the ring unit testbench rejects it (verification plan, Mutants and coverage).

Cause and fix by class
----------------------

=====================================  ============  ==========================================
class (gap record)                      gap, ns        fix
=====================================  ============  ==========================================
ring bank read into capture             -0.231         two-cycle read (architecture change,
                                                       design review G1 to G17)
read pair select into Farrow filter     +0.069         gone: the read bus is a register
ring pointer into bank enables          -0.196         synthesis at 7.142 ns; rp in a register
replay controller into defect queue     +0.216         rp in a register (-0.363 ns in trial 1)
phase estimator serial datapath         -0.524         synthesis at 7.142 ns
pair tags into loop filter and NCO      -0.497         synthesis at 7.142 ns
TED into loop filter                    -0.447         synthesis at 7.142 ns
TED into asymmetry compensator          -0.393         synthesis at 7.142 ns (now the worst class)
equalizer coefficients into products    -0.213         synthesis at 7.142 ns
=====================================  ============  ==========================================

The loop classes and the phase estimator had been mapped for 8.695 ns. With the period at
7.142 ns, synthesis gave them faster adders and sizing. No loop stage was added, so the loop delay
stays 7 of 9 cycles, and the spare cycles stay in reserve.

Before and after
----------------

================================  ============  ============  ============  ============
figure                            release 1.0   trial 1       trial 2       grade140_signoff
                                  at 7.142 ns   (placed)      (placed)      (routed)
================================  ============  ============  ============  ============
adc_clk worst slack, 7.142 ns     -0.524        -0.811        -0.070        +0.488
endpoints below +0.3 ns           309           295           69            0
adc_clk worst slack, 8.695 ns     +1.029        n/a           n/a           +2.041
hold, worst, fast                 +0.132        n/a           n/a           +0.136
synthesized logic cells           23,531        23,826        23,832        23,832
placed cells                      27,872        27,981        28,126        28,126
final cells                       29,072        n/a           n/a           29,297
hold cells (share of area)        478 (1.18%)   n/a           n/a           427 (0.88%)
adc_clk insertion, slow           1.73 ns       n/a           n/a           1.95 ns
adc_clk skew, slow                0.19 ns       n/a           n/a           0.22 ns
================================  ============  ============  ============  ============

Placed figures use the placement stage's ideal clocks and estimated wires, routed ones sign-off's
extraction and propagated clocks. Placement reads about 0.5 ns worse than routing here.

Path classes at 7.142 ns
------------------------

From ``make path-classes`` of run grade140_signoff, slow corner. No adc_clk endpoint is below
+0.3 ns, so the table lists the classes of the ten worst.

======================================================  =========  ======  =====  ======================
class (start, end)                                      endpoints  worst   depth  cell / wire / skew ns
======================================================  =========  ======  =====  ======================
TED symbols into asymmetry compensator offset           7          +0.488  42-43  5.961 / 0.032 / -0.150
equalized samples into the defect queue                 3          +0.529  24-25  5.932 / 0.026 / -0.187
======================================================  =========  ======  =====  ======================

Both are logic depth, with under 0.04 ns of wire. The compensator handles both symbols of a pair
in one cycle. Its offset feeds the interpolators at Horner step 3 and is not part of the loop
delay, so it could take a pipeline stage if a faster grade were wanted.

What was not checked
--------------------

The trial runs' placed tables read only slack and depth. With ideal clocks the class script's
cell and skew columns are meaningless there. The banks' own cycle time at 7.142 ns is not checked
(design review G11). The bench cannot judge a grade faster than 7.0 ns (verification plan).
