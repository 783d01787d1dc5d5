Release 2.3
===========

Release 2.3 of Butterwort-TR is commit 01f125a. It completes the power recovery of the standard
layout: synthesis gates all 95 enable sets that it finds, over 629 bits, and none keeps its
multiplexer, under the corrected reset rule (design specification, Power recovery on the standard
layout; design review L2 revised and K1 to K4; run record Power trials of the standard layout). The
standard netlist's register-array flip-flops carry the names that sign-off's RTL reading gives them
(design review, K4). The RTL, outline, pins, macro places, power grid and spare grid are those of
release 2.2. The compact and two-macro layouts are rebuilt from the same RTL and settings and keep
their base layers. All five configurations were signed off from a clean clone of that commit with an
empty build folder:

.. code-block:: text

    make signoff                                                                     68 min 12 s
    signoff run signoff/<configuration>.toml --release -j 7 --out build/release/<configuration>
                             (the four six-macro ones in two pairs, 30 s apart, then the two-macro one)  24 min 33 s

``make signoff`` ran the unit benches and the top-level runs, synthesized the standard netlist from the
gating views with its test-mode logic restored and its register arrays renamed, the compact's and the
two-macro netlists as released, built the three layouts to GDS, ran each floorplan check with its
faulty inputs, proved each routed netlist against the RTL (the standard's in three steps, with the
swapped bypass mux as its fault case), drew each routed block and its spare cells, wrote the hand-off
views and read each one back, and ran the project's own checks with each one's fault case on each
layout. On the standard layout these now include the static gate reset check in place of the retired
two-state one (design review, K2). It then ran the read-time check on all five configurations with its
fault case, counted the ring's macro accesses for both memory sets, signed off the five configurations
with ``--record`` and ended with the path classes of each layout. The routed standard layout's picture
(doc/images/routed.png, by ``make final-image``), its clock-tree picture (doc/images/clock_tree.png,
by ``make clock-image``) and its spare-cell pictures were drawn from this run's layout.

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_twomacro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals:         PASS  goals        4 of 4 items passed     (butterwort_tr: power_mw 22.125, at most 22.6)
                   PASS  goals        4 of 4 items passed     (butterwort_tr_140: power_mw 26.161, at most 26.8)
    --release:     PASS  record       18 of 18 items passed     (each of the five)
                   SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_twomacro: 30 passed; not applicable: frozen, rebuilt, levels, faults

    standard       FLOORPLAN PASS
                   ok    utilization 53.64% before repair, outline standard: 53.0% within 1.5 points
                   PASS  base layers of build/flow/12_finish.def match doc/base_layers.txt: 102886 components,
                         sha256 47b9ad4c277eb07af0ac7fce1a68d294ccddf5b468eb7366bc12e6921886cae8
                   GATE RESET PASS: 95 inferred gates (93 shut, 2 open, 0 unknown in reset), 7 RTL gates
                         (2 shut, 5 open, 0 unknown in reset); 682 flops behind gates shut or unknown in reset,
                         682 with reset, 0 with set
                   PASS  clock-net slew typ 0.124 ns at clkbuf_leaf_0_u_dec_clk_mux_clk_out/A over 700 clock nets, at most 0.150
                   SCAN SHIFT PASS: 8 chains, 862 shift cycles
    compact        FLOORPLAN PASS
                   PASS  base layers of build/flow_compact/12_finish.def match doc/base_layers_compact.txt: 71416 components,
                         sha256 0b6f1613254f2302b67ec43a40d9484c6f167ad20376bec1c814746ab3a7c86e
    two-macro      FLOORPLAN PASS
                   PASS  base layers of build/flow_twomacro/12_finish.def match doc/base_layers_twomacro.txt: 99908 components,
                         sha256 1531a33356c862c5ae459496e718d2533661e424c36a84fa0857b3805891f4e3

Every own check passed on the three layouts and each one's fault case failed as it must. The retired
two-state reset check was not run (design review, K2). The compact's and two-macro's rows in
runs/signoff.csv are those of release 2.2, figure for figure; the standard's two rows are new.

The standard layout against releases 2.0 and 2.2
------------------------------------------------

Release 2.0's standard layout is taken from run release_2_1's rebuild of it, as in run release_2_2.
Power by class, from sign-off's instance power at the slow corner with the workload's activity, in mW
with the cells of each class, written by ``make power-classes`` into runs/release_2_3/ (release 2.2's
in runs/release_2_2/, release 2.0's in runs/power_gap/). The clock-tree buffers are summed over their
levels.

==========================================  ===============  ===============  ===============
class, 115 MHz                              release 2.0      release 2.2      release 2.3
==========================================  ===============  ===============  ===============
clock ports and muxes                       0.090 (18)       0.055 (14)       0.050 (14)
clock-tree buffers                          6.692 (544)      3.735 (581)      3.842 (589)
clock gate cells                            0.010 (7)        0.102 (39)       0.239 (102)
flops on full clocks, no enable             8.723 (1,676)    8.386 (1,629)    8.204 (1,590)
flops on full clocks, with enable           3.164 (741)      2.324 (564)      0.802 (198)
flops behind the RTL's gates                0.051 (270)      0.042 (270)      0.035 (270)
flops behind inferred gates                 -                0.622 (224)      1.200 (629)
register ring stations (ring_clk)           0.343 (405)      0.334 (405)      0.335 (405)
spare flops                                 0.373 (98)       0.369 (98)       0.368 (98)
hold buffers                                0.090 (377)      0.080 (377)      0.102 (555)
combinational                               4.009 (25,098)   3.845 (24,402)   3.856 (23,927)
macros                                      3.093 (6)        3.094 (6)        3.093 (6)
total, mW                                   26.636           22.986           22.125
==========================================  ===============  ===============  ===============

==========================================  ===============  ===============  ===============
class, 140 MHz                              release 2.0      release 2.2      release 2.3
==========================================  ===============  ===============  ===============
clock ports and muxes                       0.095            0.059            0.054
clock-tree buffers                          7.978            4.457            4.583
clock gate cells                            0.011            0.122            0.286
flops on full clocks, no enable             10.385           9.979            9.760
flops on full clocks, with enable           3.823            2.813            0.968
flops behind the RTL's gates                0.059            0.048            0.041
flops behind inferred gates                 -                0.735            1.412
register ring stations (ring_clk)           0.343            0.334            0.335
spare flops                                 0.446            0.441            0.440
hold buffers                                0.104            0.093            0.118
combinational                               4.675            4.482            4.494
macros                                      3.670            3.671            3.670
total, mW                                   31.591           27.235           26.161
==========================================  ===============  ===============  ===============

Gating the 63 sets that release 2.2 kept on multiplexers takes the enable flops from 2.32 to 0.80 mW
at 115 MHz; the 405 flops that moved behind gates add 0.58 mW there and the 63 new gate cells
0.14 mW, so the sets save 0.80 mW net. The release is within the goals of 22.6 and 26.8 mW by 0.475
and 0.639 mW, and 4.51 and 5.43 mW (16.9 and 17.2%) below release 2.0.

==========================================  ========================  ========================  ========================
figure                                      release 2.0               release 2.2               release 2.3
                                            (run release_2_1)
==========================================  ========================  ========================  ========================
setup slack, 115 / 140 MHz                  +2.018 / +0.465 ns        +1.639 / +0.086 ns        +2.128 / +0.575 ns
hold slack, both grades                     +0.115 ns                 +0.097 ns (fast, shift)   +0.092 ns (fast, shift)
worst setup class at 140 MHz                sample ring into the      asymmetry compensator's   timing error detector
                                            defect queue              offset into itself        into the asymmetry
                                                                                                compensator's offset
clock-gate enables, setup 115 / 140 MHz,    -                         see run release_2_2       +2.705 / +1.152 ns,
hold fast                                                                                       +0.311 ns
static IR drop, 115 / 140 MHz               0.081 / 0.096%            0.065 / 0.079%            0.062 / 0.075%
insertion delay adc_clk / dec_clk, slow     1.824 / 1.580 ns          1.768 / 1.049 ns          1.727 / 1.069 ns
skew, slow (worst domain)                   0.191 ns (adc_clk)        0.197 ns (adc_clk)        0.157 ns (adc_clk)
clock-net slew, typical (worst)             142.9 ps (not judged)     106 ps (at most 150)      124 ps (at most 150)
read-time margin, 115 / 140 MHz             +1.648 / +0.095 ns        +1.652 / +0.099 ns        +1.641 / +0.088 ns
hold buffers                                377, 0.78%                377, 0.81%                555, 1.24%
spare cells, farthest site                  3.20%, 193.1 um           3.30%, 193.1 um           3.29%, 193.1 um
utilization at first placement              54.12%                    53.79%                    53.64%
synthesized cells (logic)                   24,664 (23,967)           23,853 (23,346)           23,427 (22,977)
placed / final cells                        29,488 / 30,156           28,682 / 29,525           28,167 / 29,298
wire length                                 1,427,881 um              1,391,583 um              1,391,231 um
throughput, bit errors                      209.30 Mb/s, 0            209.30 Mb/s (254.81 at    209.30 Mb/s (254.81 at
                                                                      140 MHz), 0               140 MHz), 0
coverage, lines / branches                  97.5 / 95.8%              97.5 / 95.8%              97.5 / 95.8%
mutants, all / control                      27 and 28 of 30,          27 and 28 of 30,          28 of 30 at both grades
                                            19 of 20                  19 of 20                  in make signoff,
                                                                                                27 of 30 in
                                                                                                --release; 19 of 20
RTL compare points on random cycles         461 of 10,648             455 of 10,648             453 of 10,576 at both
                                                                                                grades in make signoff,
                                                                                                453 of 10,576 in --release
==========================================  ========================  ========================  ========================

The 140 MHz setup margin is +0.575 ns, back from release 2.2's +0.086 ns. Release 2.2's path ran
inside the asymmetry compensator's offset logic, whose cells that netlist placed in two clusters about
260 um apart (run record Power trials of the standard layout). With all 95 gates that logic is placed
together, and the worst path is again release 2.0's class, from the timing error detector into the
offset register (depth 43, 5.822 ns of cells, 0.036 ns of wire, clock skew -0.184 ns). The clock-gate
enables close at both grades with more than a nanosecond to spare, so every group keeps its gate.

Beside trial all_gates
~~~~~~~~~~~~~~~~~~~~~~

Trial all_gates (run record Power trials of the standard layout) drew 21.950 and 25.949 mW from the
same gates before the register arrays were renamed. The renaming changes no cell and no connection,
but the layout's tie-breaks follow the names, so the release's layout differs: 0.175 mW more at
115 MHz, of which 0.06 mW in the clock-tree buffers (589 against 580), 0.02 mW in hold buffers (555
against 372), 0.07 mW in the logic (23,927 cells against 23,764) and the rest in the flops; its 140 MHz setup slack is +0.575 ns
against the trial's +0.777 ns. Sign-off's RTL check, which failed on trial both for the cause in
design review K4, passed in each of the release's runs with no register left unpaired.

What did not pass
-----------------

Nothing failed: every sign-off run ended in SIGNOFF PASS, every ``--release`` run passed, every
own check passed and each fault case failed as it must. signoff/pending is empty. The figures that
vary from run to run: the mutants gave 28 of 30 for both standard runs and the compact's 115 MHz run
in make signoff, 27 of 30 for the compact's 140 MHz run and the two-macro run there, and 27 of 30
for each of the five ``--release`` runs, 19 of 20 in control logic in every run. The RTL check left
453 of 10,576 compare points on random cycles on the standard layout in every run, 323 of 10,648 on
the compact layout and 320 of 10,026 (make signoff) and 461 (``--release``) on the two-macro layout.

What was not run: the retired two-state reset check (design review, K2). The ``--release`` runs
leave out the kit's extra DRC rules, which ran in make signoff. The CI test ran on the head that
records this run, not beside it: on a clean clone of c8f8d12 it passed its 49 steps in 1,229 s.

The path classes of this run named the equalizer by its instance name (u_eq), which the unit table
of scripts/path_classes.py lacked; the table gained it after this run, and the same layout's classes
read again with it give the same paths and slacks under the unit's name.
