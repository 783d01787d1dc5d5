Release 2.6
===========

Release 2.6 of Butterwort-TR is commit 3e5e91b. It gives every frame mark a length and weighs it
against the mark that opened the count, so that data runs which read long at a large error of W no
longer keep the loop from locking (design specification, Frequency detector; design review T19 to T22;
run record Mark lengths of the frame detector). All three layouts are laid out anew from that RTL on
the outlines, pins, macro places, power grid and spare grids of release 2.5. All five configurations
were signed off from a clean clone of that commit with an empty build folder:

.. code-block:: text

    make signoff                                                                     86 min 5 s
    signoff run signoff/<configuration>.toml --release -j 7 --out build/release/<configuration>
                             (the four six-macro ones in two pairs, 30 s apart, then the two-macro one)  32 min 38 s

``make signoff`` ran the unit benches and the top-level runs, synthesized the three netlists, built the
three layouts to GDS with their floorplan checks and faulty inputs, proved each routed netlist against
the RTL, drew each routed block and its spare cells, wrote the hand-off views and read each one back,
ran the project's own checks with each one's fault case on each layout, the read-time check on all
five configurations with its fault case and the ring's macro access counts, signed off the five
configurations with ``--record``, and ended with the path classes of each layout. The CI test ran
beside its last sign-off run and beside the ``--release`` runs, which made both slower than release
2.5's 64 and 27 minutes. The pictures in
doc/images (routed blocks, clock tree, spare cells) were drawn from this run's layouts.

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_compact_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_twomacro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals:         PASS  goals        4 of 4 items passed     (butterwort_tr: power_mw 22.59992, at most 22.6;
                                                               butterwort_tr_140: power_mw 26.735, at most 26.8)
    --release:     PASS  record       18 of 18 items passed     (each of the five)
                   SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_twomacro: 30 passed; not applicable: frozen, rebuilt, levels, faults

    standard       FAIL  utilization 54.58% before repair, outline standard: 53.0% within 1.5 points
                   OPEN  the utilization miss stands under the row utilization_standard in signoff/pending
                   PASS  base layers of build/flow/12_finish.def match doc/base_layers.txt: 104334 components,
                         sha256 a840b8cf69b30ef046ef5d4691e2c9817fbab4dbc82cc827a9e271cf080e5987
                   GATE RESET PASS: 99 inferred gates (97 shut, 2 open, 0 unknown in reset), 7 RTL gates
                         (2 shut, 5 open, 0 unknown in reset); 712 flops behind gates shut or unknown in reset,
                         712 with reset, 0 with set
                   PASS  clock-net slew typ 0.116 ns at clkbuf_leaf_0_u_dec_clk_mux_clk_out/A over 742 clock nets, at most 0.150
                   SCAN SHIFT PASS: 8 chains, 894 shift cycles
    compact        ok    utilization 69.57% before repair, outline compact: 68.3% within 1.5 points
                   PASS  base layers of build/flow_compact/12_finish.def match doc/base_layers_compact.txt: 72182 components,
                         sha256 f0ce1a22dedb3de224ccd0d3d85a27f699a4bc1c1f51ca4dea74c48dc01ba86c
                   SCAN SHIFT PASS: 8 chains, 892 shift cycles
    two-macro      ok    utilization 54.19% before repair, outline twomacro: 53.0% within 1.5 points
                   PASS  base layers of build/flow_twomacro/12_finish.def match doc/base_layers_twomacro.txt: 100493 components,
                         sha256 121bed25a004b134c7bed96679636f24ec057860ff6ae23504123aa5a54f54bc
                   SCAN SHIFT PASS: 8 chains, 896 shift cycles

Every other own check passed on the three layouts and each fault case failed as it must. The retired
two-state reset check was not run (design review, K2).

The three layouts against release 2.5
-------------------------------------

=====================================  ==================  ==================  ==================
figure                                 standard            compact             two-macro
=====================================  ==================  ==================  ==================
setup slack, 115 MHz (2.5)             +2.138 (+2.205) ns  +1.985 (+2.051) ns  +1.280 (+1.384) ns
setup slack, 140 MHz (2.5)             +0.585 (+0.652) ns  +0.432 (+0.498) ns  -
hold slack, fast corner (2.5)          +0.121 (+0.116) ns  +0.107 (+0.108) ns  +0.106 (+0.103) ns
power, 115 MHz (2.5)                   22.600 (22.406) mW  26.656 (26.583) mW  25.691 (25.666) mW
power, 140 MHz (2.5)                   26.735 (26.501) mW  31.652 (31.566) mW  -
static IR drop, 115 / 140 MHz          0.091 / 0.110%      0.089 / 0.106%      0.075%
insertion delay adc_clk / dec_clk      1.736 / 1.056 ns    1.704 / 1.105 ns    1.538 / 1.085 ns
skew adc_clk / dec_clk, slow           0.170 / 0.064 ns    0.130 / 0.104 ns    0.106 / 0.139 ns
skew ring_clk, slow                    0.026 ns            0.031 ns            0.016 ns
read-time margin, 115 / 140 MHz        +1.618 / +0.065 ns  +1.636 / +0.083 ns  +0.692 ns
hold buffers                           383, 0.76%          319, 0.68%          409, 0.94%
spare cells, farthest site             3.17%, 193.1 um     2.95%, 197.0 um     3.09%, 170.1 um
synthesized cells (logic)              24,671 (24,184)     25,998 (25,142)     25,710 (24,877)
placed cells, final cells              29,567, 30,767      30,500, 31,394      29,716, 30,423
wire length                            1,493,387 um        1,399,151 um        1,244,441 um
throughput, bit errors                 209.30 Mb/s, 0      209.30 Mb/s, 0      209.30 Mb/s, 0
mutants, all / control                 26 of 30, 16 of 20  26 of 30, 16 of 20  26 of 30, 16 of 20
RTL compare, points on random cycles   481 of 10,951       488 of 10,951       488 of 10,401
=====================================  ==================  ==================  ==================

The worst setup class at 140 MHz on the standard layout is again the timing error detector into the
asymmetry compensator's offset (+0.585 ns), with the error detector into the loop filter next
(+0.606 ns) and the frame detector's count into the timing loop's frame error register after it
(+0.640 ns). On the compact layout it is the compensator into its offset (+0.432 ns), and on the
two-macro layout at 115 MHz the error detector into the compensator's offset (+1.280 ns). The FIFO
read into its capture register has +2.454 ns (standard), +2.433 ns (compact) and +1.694 ns (two-macro)
at the slow corner. The ring macro's read has 0.065 ns left at 140 MHz on the standard layout, against
0.084 ns in release 2.5.

The standard layout's power rises by 0.194 mW at 115 MHz and 0.234 mW at 140 MHz against release 2.5,
and meets its goals of 22.6 and 26.8 mW with 0.00008 and 0.065 mW to spare. The classes are in
runs/release_2_6/, written by ``make power-classes`` on the two standard runs of make signoff. At
115 MHz the clock tree draws 3.96 mW against 3.88 mW (627 buffers in eight levels against 602 in
nine), the combinational logic 3.88 mW against 3.80 mW, the flops on full clocks 9.35 mW against
9.31 mW (1,870 against 1,860, the frame detector's ten new registers among them), and the hold
buffers 0.09 mW against 0.10 mW. The routed wire is 4.3% longer, and placement repair put 460 more
slew buffers into the netlist. The RTL added little of this, so most of the rise is the placement
the new netlist gave. The flow repeats it exactly: the same figure came from two builds of the
commit in different folders before this run, and the base layers match the committed digests.

Sign-off's mutant draw on this RTL left, in every configuration, the three never-reset survivors of
earlier releases and five others. One is new over all modules: the second lane's mark length taken
as the run register itself (bit 0 of the constant in ``run + 5'd1`` inverted). One is new in control
logic: the held branch stuck at 0 in the logic of the opening length. Each has a unit test that rejects
it on a sed copy of the RTL (verification plan, Mutants and coverage). The two survivors in the early
flag's logic of release 2.5's draw are not among them. The draw gives 26 of 30 over all modules, the
bar itself, against 27 in release 2.5, and 16 of 20 in control logic against 15.

What did not pass
-----------------

The standard outline's starting utilization, 54.58% against 53.0% within 1.5 points, stands open
under utilization_standard in signoff/pending (run record Mark lengths of the frame detector), and
check-floorplan reports it as open. Every sign-off run ended in SIGNOFF PASS.

The first ``make signoff`` of this release, on commit 0f2173f, stopped after 18 min at the standard
layout's spare report: the router's antenna repair had put a diode on the chain link from
spare_r3c6_flop_adc1 to the next scan input, and the rule that a spare flop's Q feeds only the next
scan input counted it as a load. The rule now passes over antenna diodes and has a fault case
(commit 3e5e91b), and the run was started again from a clean clone of that commit.

What was not run: the retired two-state reset check (design review, K2). The ``--release`` runs leave
out the kit's extra DRC rules, which ran in make signoff.
