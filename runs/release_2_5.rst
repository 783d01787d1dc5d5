Release 2.5
===========

Release 2.5 of Butterwort-TR is commit bf9096f. It completes the frame rules of the timing loop that
followed release 2.4 (design specification, Frequency detector and Lock detector; design review T10 to
T18; run record Frame rules of the timing loop): the mark nearest frame_len ends a frame, marks before
the window after a trusted mark are passed over, and a frame moves W and the frame flag only with an
agreeing frame before it. The frame detector is built in less area than in those trials, with the same
behaviour, so that the standard outline's starting utilization is back inside its limit. All three
layouts are laid out anew from that RTL on the outlines, pins, macro places, power grid and spare grids
of release 2.4. All five configurations were signed off from a clean clone of that commit with an
empty build folder:

.. code-block:: text

    make signoff                                                                     63 min 42 s
    signoff run signoff/<configuration>.toml --release -j 7 --out build/release/<configuration>
                             (the four six-macro ones in two pairs, 30 s apart, then the two-macro one)  27 min 10 s

``make signoff`` ran the unit benches and the top-level runs, synthesized the three netlists, built the
three layouts to GDS with their floorplan checks and faulty inputs, proved each routed netlist against
the RTL, drew each routed block and its spare cells, wrote the hand-off views and read each one back,
ran the project's own checks with each one's fault case on each layout, the read-time check on all
five configurations with its fault case and the ring's macro access counts, signed off the five
configurations with ``--record``, and ended with the path classes of each layout. The pictures in
doc/images (routed blocks, clock tree, spare cells) were drawn from this run's layouts.

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_twomacro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals:         PASS  goals        4 of 4 items passed     (butterwort_tr: power_mw 22.406, at most 22.6;
                                                               butterwort_tr_140: power_mw 26.501, at most 26.8)
    --release:     PASS  record       18 of 18 items passed     (each of the five)
                   SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_twomacro: 30 passed; not applicable: frozen, rebuilt, levels, faults

    standard       ok    utilization 54.47% before repair, outline standard: 53.0% within 1.5 points
                   PASS  base layers of build/flow/12_finish.def match doc/base_layers.txt: 103263 components,
                         sha256 e4f672d9edfefafbb1e69c1aff256e95076d5443a16821ed8e68edc054999084
                   GATE RESET PASS: 99 inferred gates (97 shut, 2 open, 0 unknown in reset), 7 RTL gates
                         (2 shut, 5 open, 0 unknown in reset); 712 flops behind gates shut or unknown in reset,
                         712 with reset, 0 with set
                   PASS  clock-net slew typ 0.138 ns at clkbuf_2_0_0_u_ring_clk_mux_clk_out/A over 717 clock nets, at most 0.150
                   SCAN SHIFT PASS: 8 chains, 892 shift cycles
    compact        ok    utilization 69.33% before repair, outline compact: 68.3% within 1.5 points
                   PASS  base layers of build/flow_compact/12_finish.def match doc/base_layers_compact.txt: 71302 components,
                         sha256 40df28f83bcf0402ee43780525922c06d36a012d9b7ad8dcf14bdab2f436c01e
                   SCAN SHIFT PASS: 8 chains, 890 shift cycles
    two-macro      ok    utilization 54.13% before repair, outline twomacro: 53.0% within 1.5 points
                   PASS  base layers of build/flow_twomacro/12_finish.def match doc/base_layers_twomacro.txt: 100499 components,
                         sha256 e51726e94b357b2e3e813344601fa0512b2451a3a9d011a9bc1e814262aa7ba0
                   SCAN SHIFT PASS: 8 chains, 894 shift cycles

Every own check passed on the three layouts and each fault case failed as it must. The retired
two-state reset check was not run (design review, K2).

The frame detector in less area
-------------------------------

The frame rules added about 390 cells to the timing loop, and the standard outline's scan netlist
filled 54.58% of the core in the trials, past 53.0% within 1.5 points. The detector was rewritten
without a change of behaviour:

- the second symbol of a pair has the first symbol's error plus one, so both symbols' window, late
  and early flags come from one comparison of the first error's folded low bits with frame_len >> 3,
  in place of two magnitudes and two comparisons;
- the held early mark is kept as its distance before frame_len less one, which is the complement of
  its error's low bits, so the error at its mirror image needs no negation and the second symbol's
  mirror test is a plain compare;
- the smaller of two agreeing errors is picked by one signed compare, since agreeing errors have one
  sign;
- the timing loop's registers of a frame's agreement, alone flag and error load on every cycle, since
  the lock detector and the loop filter read them only with frame_valid.

A k-induction run with SymbiYosys, made for this and not kept in the repository, proved the new
detector's outputs and registers equal to the trial detector's at every cycle for frame_len other than
0, with the held gap equal to the held distance less one; it failed, as it must, on a copy with the
second symbol's mirror test changed. With frame_len 0, where the frame check is off, the trial
detector's second-symbol error overflowed at a saturated count; the two then differ only in the early
flag, which a start, resume or load pair clears. Synthesis area of the standard netlist fell from
362,071 to 359,731 um2, and the starting utilization to 54.47%. The unit, loop-delay, top-level and
pull-in runs passed on the new RTL, and the loop testbench's fault copies of the detector were carried
to its new text, each failing on its own check.

Two ways of saving more were measured and left: a count relative to frame_len in place of the frame
count (more area at synthesis), and the equalizer's centre-tap fold, whose register always equals a
sample of the delay line. The equalizer's RTL is locked, so it stays as it is.

The three layouts against release 2.4
-------------------------------------

=====================================  ==================  ==================  ==================
figure                                 standard            compact             two-macro
=====================================  ==================  ==================  ==================
setup slack, 115 MHz (2.4)             +2.205 (+2.191) ns  +2.051 (+2.129) ns  +1.384 (+1.218) ns
setup slack, 140 MHz (2.4)             +0.652 (+0.638) ns  +0.498 (+0.576) ns  -
hold slack, fast corner (2.4)          +0.116 (+0.108) ns  +0.108 (+0.122) ns  +0.103 (+0.110) ns
power, 115 MHz (2.4)                   22.406 (22.256) mW  26.583 (26.134) mW  25.666 (25.560) mW
power, 140 MHz (2.4)                   26.501 (26.322) mW  31.566 (31.025) mW  -
static IR drop, 115 / 140 MHz          0.061 / 0.073%      0.150 / 0.181%      0.081%
insertion delay adc_clk / dec_clk      1.901 / 1.027 ns    1.697 / 1.150 ns    1.526 / 1.002 ns
skew adc_clk / dec_clk, slow           0.149 / 0.081 ns    0.144 / 0.173 ns    0.138 / 0.078 ns
skew ring_clk, slow                    0.048 ns            0.028 ns            0.038 ns
read-time margin, 115 / 140 MHz        +1.637 / +0.084 ns  +1.621 / +0.068 ns  +0.696 ns
hold buffers                           515, 0.98%          319, 0.69%          399, 0.92%
spare cells, farthest site             3.22%, 193.1 um     2.94%, 197.0 um     3.10%, 170.1 um
synthesized cells (logic)              24,493 (24,008)     25,712 (25,013)     25,630 (24,832)
final cells                            30,192              31,237              30,397
wire length                            1,431,863 um        1,384,413 um        1,254,971 um
throughput, bit errors                 209.30 Mb/s, 0      209.30 Mb/s, 0      209.30 Mb/s, 0
mutants, all / control                 27 of 30, 15 of 20  27 of 30, 15 of 20  27 of 30, 15 of 20
RTL compare, 64 random runs            0 differences       0 differences       0 differences
=====================================  ==================  ==================  ==================

The RTL compare runs 64 random runs of 20,000 cycles in each configuration.

The worst setup class at 140 MHz on the standard layout is again the timing error detector into the
asymmetry compensator's offset (+0.652 ns), with the frame_len register into the timing loop's frame
error register next (+0.674 ns). On the compact layout it is the ring's write pointer into the read
side's word tags (+0.498 ns), and on the two-macro layout at 115 MHz the compensator into its offset
(+1.384 ns). The FIFO read into its capture register has +2.462 ns (standard), +2.606 ns (compact) and
+1.598 ns (two-macro) at the slow corner.

The standard layout's power rises by 0.150 mW at 115 MHz and 0.179 mW at 140 MHz against release 2.4
and stays 0.194 and 0.299 mW inside its goals. Most of the rise is in the clock tree (3.88 mW against
3.77 mW at 115 MHz, 602 buffers in nine levels against 589 in seven) and the flops on full clocks
(9.31 mW against 9.23 mW, 1,860 flops against 1,840); the combinational logic with the hold buffers
draws 3.91 mW against 3.94. The classes are in runs/release_2_5/, written by ``make power-classes``
on the two standard runs of make signoff. The compact layout has no power goal; it draws 0.449 mW more
than in release 2.4 at 115 MHz.

Sign-off's mutant draw on this RTL left, in every configuration, the three never-reset survivors of
earlier releases and five in control logic. Each has a unit test that rejects it on a sed copy of the
RTL (verification plan, Mutants and coverage); the two in the early flag's logic of the new detector
got new fault copies in the loop testbench (signoff-early-branch and signoff-early-late), which fail
on a lone frame after a late untrusted mark that no longer moves W.

What did not pass
-----------------

Nothing in this run: every sign-off run ended in SIGNOFF PASS, every ``--release`` run passed with its
record check at 18 of 18, every own check passed and each fault case failed as it must. signoff/pending
is empty.

Before this run, a trial sign-off of the standard layout at both grades failed drc and lvs on a GDS
left from the layout before: the flow's rule for the final DEF had no recipe, so make kept the DEF's
earlier date and did not stream the GDS again. The flow was mended after this run's commit (the DEF
and netlist beside each stage's database now have a recipe); a clean build, as here, is not affected.

What was not run: the retired two-state reset check (design review, K2). The ``--release`` runs leave
out the kit's extra DRC rules, which ran in make signoff. ``make pullin-ranges`` was not run again, as
the detector's behaviour is proved unchanged; the ranges are those of the run record Frame rules of
the timing loop.
