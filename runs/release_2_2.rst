Release 2.2
===========

Release 2.2 of Butterwort-TR is commit 63c93b6. It lays the standard layout out again for less power
on the DVD 8x workload, with the same RTL, outline, pins, macro places, power grid and spare grid: a
clock tree sized for its load, and 32 clock gates inferred at synthesis (design specification, Power
recovery on the standard layout; design review L1 to L5; run records Power gap of the standard layout,
Standard layout: clock tree sized for its load, and Power trials of the standard layout). The compact
and two-macro layouts are rebuilt from the same RTL and settings and keep their base layers. All five
configurations were signed off from a clean clone of that commit with an empty build folder:

.. code-block:: text

    make signoff                                                                     74 min 21 s
    signoff run signoff/<configuration>.toml --release -j 7 --out build/release/<configuration>
                             (the four six-macro ones in two pairs, 30 s apart, then the two-macro one)  26 min 5 s

``make signoff`` ran the unit benches and the top-level runs, synthesized the standard netlist from the
gating views with its test-mode logic restored, the compact's and the two-macro netlists as released,
built the three layouts to GDS, ran each floorplan check with its faulty inputs, proved each routed
netlist against the RTL (the standard's in three steps, with the swapped bypass mux as its fault case),
drew each routed block and its spare cells, wrote the hand-off views and read each one back, and ran the
project's own checks with each one's fault case on each layout, which now include the clock-net slew
and the reset check of the gated flops on the standard layout. It then ran the read-time check on all
five configurations with its fault case, counted the ring's macro accesses for both memory sets, signed
off the five configurations with ``--record`` and ended with the path classes of each layout. The CI
test (``.ci/run`` on another clean clone of the same commit, 48 steps) ran beside the first 24 minutes
of ``make signoff`` and passed in 1,414 s.

Two rows stand in signoff/pending, the power goals of the standard layout at both grades, so
butterwort_tr and butterwort_tr_140 end in SIGNOFF OPEN, with every other check passed, and their
``--release`` runs fail on the open goal:

.. code-block:: text

    make signoff:  SIGNOFF OPEN butterwort_tr (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF OPEN butterwort_tr_140 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_twomacro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals:         fail power_mw: 22.986 (at most 22.6) [open: ...]
                   fail power_mw: 27.235 (at most 26.8) [open: ...]
    --release:     PASS  record       18 of 18 items passed     (each of the five)
                   SIGNOFF FAIL butterwort_tr (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF FAIL butterwort_tr_140 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_twomacro: 30 passed; not applicable: frozen, rebuilt, levels, faults

    standard       FLOORPLAN PASS
                   PASS  base layers of build/flow/12_finish.def match doc/base_layers.txt: 103338 components,
                         sha256 93fa1011db952191605d28fe041fb6b9ba8c6a039642cd54edab4196d59b8516
                   equivalence: of the clock_mux view with the RTL module, scan_mode low proved
                   equivalence: of the reset_sync view with the RTL module, scan_mode low proved
                   equivalence: of the functional copy with the gating views proved
                   equivalence: of the netlist with its functional copy, scan_mode low proved
                   PASS  clock-net slew typ 0.106 ns at clkbuf_leaf_89_u_adc_clk_mux_clk_out/A over 629 clock nets, at most 0.150
                   RESET GATES PASS: 2954 flops in reset hold their reset values
    compact        FLOORPLAN PASS
                   PASS  base layers of build/flow_compact/12_finish.def match doc/base_layers_compact.txt: 71416 components,
                         sha256 0b6f1613254f2302b67ec43a40d9484c6f167ad20376bec1c814746ab3a7c86e
    two-macro      FLOORPLAN PASS
                   PASS  base layers of build/flow_twomacro/12_finish.def match doc/base_layers_twomacro.txt: 99908 components,
                         sha256 1531a33356c862c5ae459496e718d2533661e424c36a84fa0857b3805891f4e3

The standard layout against release 2.0
---------------------------------------

Release 2.0's standard layout is taken from run release_2_1's rebuild of it (its base layers matched
release 2.0's digest there). Power by class, from sign-off's instance power at the slow corner with the
workload's activity, written by ``make power-classes`` into runs/release_2_2/ (release 2.0's into
runs/power_gap/):

==========================================  ================  ================  ================  ================
class                                       release 2.0,      release 2.2,      release 2.0,      release 2.2,
                                            115 MHz           115 MHz           140 MHz           140 MHz
==========================================  ================  ================  ================  ================
clock ports and muxes                       0.090 (18)        0.055 (14)        0.095             0.059
clock-tree buffers                          6.692 (544)       3.735 (581)       7.978             4.457
clock gate cells                            0.010 (7)         0.102 (39)        0.011             0.122
flops on full clocks, no enable             8.723 (1,676)     8.386 (1,629)     10.385            9.979
flops on full clocks, with enable           3.164 (741)       2.324 (564)       3.823             2.813
flops behind the RTL's gates                0.051 (270)       0.042 (270)       0.059             0.048
flops behind inferred gates                 -                 0.622 (224)       -                 0.735
register ring stations (ring_clk)           0.343 (405)       0.334 (405)       0.343             0.334
spare flops                                 0.373 (98)        0.369 (98)        0.446             0.441
hold buffers                                0.090 (377)       0.080 (377)       0.104             0.093
combinational                               4.009 (25,098)    3.845 (24,402)    4.675             4.482
macros                                      3.093 (6)         3.094 (6)         3.670             3.671
total, mW                                   26.636            22.986            31.591            27.235
==========================================  ================  ================  ================  ================

The tree saves 2.96 mW at 115 MHz, and the gates with the rest of the new layout 0.69 mW. Most of the
enable flops' remaining 2.32 mW is in the 63 register sets that keep their multiplexers for reset (run
record Power trials of the standard layout).

==========================================  ====================================  ============================================
figure                                      release 2.0 (run release_2_1)         release 2.2
==========================================  ====================================  ============================================
setup slack, 115 / 140 MHz                  +2.018 / +0.465 ns                    +1.639 / +0.086 ns
hold slack, both grades                     +0.115 ns                             +0.097 ns (fast, shift)
worst setup class at 140 MHz                sample ring into the defect queue     asymmetry compensator's offset into itself
static IR drop, 115 / 140 MHz               0.081 / 0.096%                        0.065 / 0.079%
insertion delay adc_clk / dec_clk, slow     1.824 / 1.580 ns                      1.768 / 1.049 ns
skew, slow (worst domain)                   0.191 ns (adc_clk)                    0.197 ns (adc_clk)
clock-net slew, typical (worst)             142.9 ps (not judged)                 106 ps (at most 150)
read-time margin, 115 / 140 MHz             +1.648 / +0.095 ns                    +1.652 / +0.099 ns
hold buffers                                377, 0.78%                            377, 0.81%
spare cells, farthest site                  3.20%, 193.1 um                       3.30%, 193.1 um
utilization at first placement              54.12%                                53.79%
synthesized cells (logic)                   24,664 (23,967)                       23,853 (23,346)
placed / final cells                        29,488 / 30,156                       28,682 / 29,525
wire length                                 1,427,881 um                          1,391,583 um
throughput, bit errors                      209.30 Mb/s, 0                        209.30 Mb/s (254.81 at 140 MHz), 0
coverage, lines / branches                  97.5 / 95.8%                          97.5 / 95.8%
mutants, all / control                      27 and 28 of 30, 19 of 20             27 of 30 at 115 MHz and 28 at 140 MHz in
                                                                                  make signoff, 27 in --release; 19 of 20
RTL compare points on random cycles         461 of 10,648                         455 of 10,648 at both grades in make
                                                                                  signoff, 455 and 332 in --release
==========================================  ====================================  ============================================

The 140 MHz setup margin fell from +0.465 to +0.086 ns. The path is the asymmetry compensator's offset
register into itself, whose clock arrives through the new leaves, and it has no gate. It is met, and it
is the least margin of the six-macro configurations now (the compact's is +0.116 ns).

What did not pass
-----------------

The power goals: 22.986 mW against 22.6 mW at 115 MHz and 27.235 mW against 26.8 mW at 140 MHz, both
pending. The compact's and two-macro's figures are those of runs release_2_0 and release_2_1 but for
the two that vary from run to run: in this run the compact's RTL check left 456 compare points on random
cycles at 115 MHz and 323 at 140 MHz in make signoff and 456 at both grades in --release, and the
two-macro's 461 in both runs. Every --release run of this commit gave 27 of 30 mutants, 19 of 20 in
control logic.

The path classes of the release's own make signoff were written before the clock-gate enable section
was added. That section's figures (Butterwort-TR verification, Layout and hand-off views) come from the
head's path report on this run's standard layout and parasitics.
