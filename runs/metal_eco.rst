Metal-only ECO on release 1.3: servo lock qualifier
====================================================

Release 1.4 changes servo_lock so that it reads 0 from the edge at which
servo_defect rises until the lock detector restarts its window with the
defect queue empty (design specification, Servo outputs). The change is
one pending register and an AND in front of servo_lock's D, built from
release 1.3's spare cells in Metal1 to Metal5 and their vias alone.

Goal for nets rerouted
----------------------

This goal was set before the first ECO run, from the mapping table
(eco/servo_lock_map.txt) against release 1.3's routed DEF and from the
record of release 1.2's ECO.

Nets whose pins change: 25.

- 9 new nets, the wires of the mapped netlist (eco/servo_lock_spares.v),
- 8 existing nets that gain pins: the six register outputs that the
  pending logic reads (sym_tags[0], sym_tags[1], sym_pair_valid,
  count_q[2:0]), in_defect_q, which also reaches the mask in cluster
  r5c0, and the spare flop's Q, which keeps its scan link,
- 8 nets that lose pins: seven tie nets of clusters r3c3 and r5c0, and the
  buffered copy of the lock flag at servo_lock's D, which now feeds the AND.

Hold and antenna repair: 6. Two spare delay cells, each on a net of the
change, add a net each and take their inputs off a tie net (4), and two
spare diodes on the two long nets move off their tie nets (2).

Neighbours that the detailed router rips up: 93. In release 1.2's ECO the
stage touched 341 nets and added 7,668 um of wire, and sign-off counted
442 nets rerouted, so 101 neighbours: 0.30 for each touched net, or 13.2
for each millimetre of new wire. This change touches few nets but adds
long wires through the corridor (the spare flop's Q runs about 1.2 mm to
r5c0, and in_defect_q and the queue count about 0.5 to 1.1 mm each). The
new wire, estimated pin to nearest pin from the placement, is 4.7 mm, so
we take the wire figure, 62 neighbours, and half as many again for the
denser corridor: 93.

Goal: nets_rerouted at most 25 + 6 + 93 = 124.

Mapping
-------

The logic is mapped by hand (eco/servo_lock_spares.v) onto seven gates and
one flop of cluster r3c3 in the corridor and the NOR and AND of r5c0 beside
servo_lock's register. eco/spare_map.py reads that netlist and release
1.3's routed DEF and writes the table below (eco/servo_lock_map.txt); the
layout stage rewires exactly these pins, and `make eco-map-check` writes the
table again from the start layout before every run and stops on any
difference.

======================================  ============================  ===  =============================
signal (RTL)                            spare instance                pin  net
======================================  ============================  ===  =============================
u_loop.u_ted.sym_tags[0]                spare_r3c3_oai21              A1   u_loop.u_ted.sym_tags[0]
u_loop.u_ted.sym_tags[1]                spare_r3c3_oai21              A2   u_loop.u_ted.sym_tags[1]
u_loop.u_ted.sym_pair_valid             spare_r3c3_oai21              B1   u_loop.u_ted.sym_pair_valid
!loop_restart                           spare_r3c3_oai21              Y    eco_servo_restart_n
u_ring.u_queue.count_q[0]               spare_r3c3_nor2               A    u_ring.u_queue.count_q[0]
u_ring.u_queue.count_q[1]               spare_r3c3_nor2               B    u_ring.u_queue.count_q[1]
!count_q[0] && !count_q[1]              spare_r3c3_nor2               Y    eco_servo_count_low_zero
u_ring.u_queue.count_q[2]               spare_r3c3_inv0               A    u_ring.u_queue.count_q[2]
!count_q[2]                             spare_r3c3_inv0               Y    eco_servo_count_top_zero
!count_q[0] && !count_q[1]              spare_r3c3_nand2              A    eco_servo_count_low_zero
!count_q[2]                             spare_r3c3_nand2              B    eco_servo_count_top_zero
!queue_empty                            spare_r3c3_nand2              Y    eco_servo_queue_busy
!loop_restart                           spare_r3c3_or2                A    eco_servo_restart_n
!queue_empty                            spare_r3c3_or2                B    eco_servo_queue_busy
!(loop_restart && queue_empty)          spare_r3c3_or2                X    eco_servo_keep
u_servo.pending_q                       spare_r3c3_aoi21              A1   spare_r3c3_flop_adc0_scan_q
!(loop_restart && queue_empty)          spare_r3c3_aoi21              A2   eco_servo_keep
ring_in_defect                          spare_r3c3_aoi21              B1   u_ring.u_detector.in_defect_q
!u_servo.pending_q D                    spare_r3c3_aoi21              Y    eco_servo_pending_n
!u_servo.pending_q D                    spare_r3c3_inv1               A    eco_servo_pending_n
u_servo.pending_q D                     spare_r3c3_inv1               Y    eco_servo_pending_d
u_servo.pending_q D                     spare_r3c3_flop_adc0          D    eco_servo_pending_d
u_servo.pending_q                       spare_r3c3_flop_adc0          Q    spare_r3c3_flop_adc0_scan_q
ring_in_defect                          spare_r5c0_nor2               A    u_ring.u_detector.in_defect_q
u_servo.pending_q                       spare_r5c0_nor2               B    spare_r3c3_flop_adc0_scan_q
!(ring_in_defect || u_servo.pending_q)  spare_r5c0_nor2               Y    eco_servo_mask_n
loop_lock                               spare_r5c0_and2               A    net15275
!(ring_in_defect || u_servo.pending_q)  spare_r5c0_and2               B    eco_servo_mask_n
u_servo.servo_lock D                    spare_r5c0_and2               X    eco_servo_servo_lock_d
u_servo.servo_lock D                    u_servo.servo_lock$_DFF_PP0_  D    eco_servo_servo_lock_d
======================================  ============================  ===  =============================

The last row is servo_lock's own register, whose D moves from the buffered
copy of the lock flag (net15275) to the AND. r3c3 keeps 3 gates, 3
buffers, 2 delay cells, its adc_clk flop adc1 and ring_clk flop, 2 diodes
and 6 ties for a later fix; r5c0 keeps 8 gates and all else. r3c2 and r3c0,
in reserve, are untouched (spare report of the ECO layout).

What the stage did
------------------

`make eco-layout` checks the start against doc/base_layers.txt, checks the
table, and runs eco/servo_lock_layout.tcl on release 1.3's routed database:

.. code-block:: text

   eco: 10 spare cells used, 9 nets made, 25 nets touched
   [INFO GRT-0012] Found 3 antenna violations.
   [INFO GRT-0302] Inserted 3 jumpers for 3 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: new paths, worst setup 4.889 ns, worst hold 0.449 ns

The incremental global router put layer jumpers on three long nets for the
antenna rule, which is wiring only, so no spare diode was needed. Hold on
the new paths is +0.449 ns at the fast corner, so no spare delay cell was
needed either, and the repairs table is empty. The stage takes 3 s.

ECO nets (`make eco-layout-checks`, build/eco/checks/eco_nets.txt): 27
nets differ from release 1.3, the 9 new ones, 16 with other pins (the 8
that gained pins, net15275 and 7 tie nets) and 2 neighbours whose routes
the router changed with their pins kept (u_loop.u_filter.w[5] and
u_loop.u_regs.w_init[11], 4 more vias each). Wire grew by 4,588 um, most of
it on the spare flop's Q (1,206 um to r5c0), in_defect_q (1,103 um to r3c3
and r5c0) and the three bits of the queue count (460 um each).

Frozen check
------------

Sign-off's frozen check compares the ECO's routed DEF with release 1.3's,
rebuilt by the head from the same commit, with base_layers, clock_tree,
ports, pins, pin_order and outline kept and TopMetal1 held (run
release_1_4, both metal configurations, the same figures):

=====================  =======  =======  ======
figure                 value    goal     result
=====================  =======  =======  ======
cells added            0        0        met
cells removed          0        0        met
cells moved            0        0        met
cells resized          0        0        met
nets rerouted          27       124      met
=====================  =======  =======  ======

No entry of except was needed, and equiv and rtl passed with no entry
either: the checker matched spare_r3c3_flop_adc0 to the RTL's
u_servo.pending_q by itself. Nets rerouted came 97 under the goal, since
the router moved only 2 neighbours where the allowance took 93. The mask
list of the two GDS files (build/eco/checks/mask_list.txt) shows only the
drawing layers of Metal1 to Metal5 and Via1 to Via4 changed, every one of
the 104,042 placements and every library cell the same.

Before and after
----------------

Release 1.3's figures are those of its release run (release_1_3, commit
ac90f0d), which the base configurations gave again, figure for figure, in
run release_1_4. The ECO's are from run release_1_4.

================================================  ====================  ====================
figure                                            release 1.3           release 1.4 (ECO)
================================================  ====================  ====================
setup, 115 MHz (slow corner)                      +1.951 ns             +1.951 ns
setup, 140 MHz (slow corner)                      +0.398 ns             +0.398 ns
hold, both grades (fast corner)                   +0.110 ns             +0.111 ns
new paths, setup at 115 / 140 MHz (slow)          -                     +6.371 / +4.818 ns
new paths, hold (fast)                            -                     +0.436 ns
power, 115 / 140 MHz                              26.011 / 30.862 mW    26.012 / 30.863 mW
static IR drop, 115 / 140 MHz                     0.074 / 0.088%        0.074 / 0.088%
adc_clk insertion delay / skew, slow              1.855 / 0.144 ns      1.855 / 0.145 ns
port registers about their mean                   0.105 ns              0.103 ns
cells, final / spare cells                        30,284 / 1,018        30,284 / 1,018 (10 used)
hold buffers                                      391, 0.83%            391, 0.83%
wire length                                       1,425,529 um          1,430,117 um
synthesized cells of the checked netlist          24,606                24,664 (patched RTL)
coverage, lines / branches                        97.5 / 95.8%          97.5 / 95.8%
mutants, all / control                            93% / 95%             93% / 95%
================================================  ====================  ====================

The clock report of the ECO layout gives the same sinks per tree (2,566 on
adc_clk with 82 spare flops, 217 on dec_clk, 413 on ring_clk) and the
insertion delays of release 1.3, and the frozen check found the trees'
cells, places and sinks unchanged. Scan shift passes through all eight
chains, the used spare flop in chain order as before. Reset-X passes on
the patched RTL, its synthesized netlist and the ECO's routed netlist.

Worst new paths
---------------

From `make eco-path-classes`, with the ECO's sign-off parasitics:

==============================================  ========================  =========  =========  ==========
startpoint                                      endpoint                  115 MHz    140 MHz    hold, fast
==============================================  ========================  =========  =========  ==========
u_ring.u_queue.count_q[1]                       pending D (r3c3 flop)     +6.371 ns  +4.818 ns
u_ring.u_detector.in_defect_q                   servo_lock D              +6.439 ns  +4.886 ns
u_loop.u_ted.sym_pair_valid                     pending D                 +6.576 ns  +5.023 ns  +0.436 ns
pending Q (spare_r3c3_flop_adc0)                servo_lock D              +6.578 ns
pending Q                                       next scan input (SCD)                           +0.362 ns
==============================================  ========================  =========  =========  ==========

The worst adc_clk classes at both periods are those of release 1.3 (timing
error detector into the asymmetry compensator's registers at +0.398 ns at
140 MHz); no new path is among the ten worst endpoints of any clock. The
hold figure of the pending flop's scan link is release 1.3's own, since
that link was not touched.

Attempts
--------

1. ECO stage, first run (commit 8d43241): 10 spare cells used, 25 nets
   touched, 0 DRC and 0 antenna faults. Sign-off's frozen, equiv and rtl
   checks alone passed (27 nets rerouted against 124).
2. Full sign-off of butterwort_tr_metal on that commit (failed, run
   metal_try_a): every layout check passed, drc in 552 s, but bench,
   gatesim, coverage, mutants, power and ir failed on "lock flag reads 1
   while servo_lock is 0", release 1.3's end-of-run check that design
   review M3 predicts. Fix: the patched testbench (commit 9e8c894).
3. Full sign-off on 9e8c894 (failed, run metal_try_b): 28 checks passed,
   but power and ir could not find the workload run, since each run of
   the copy now carries +casedir, and the record had no row. Fix: the
   workload given by its plusargs (commit f666074); the record comes from
   make signoff.
4. make eco-handoff (failed, stopped by the checksum guard): the patched
   copy's design file had changed, so the ECO netlist was synthesized
   again and was newer than the ECO database, and the inner make of the
   views laid the whole base flow out into the ECO's folder, over the ECO
   database. Fix (commit 275a65a): an ECO's inner make has no layout stage
   rules. Run again with the ECO netlist made newer on purpose, the views
   and checks passed and the folder held only the ECO's files.
5. A thirteenth top-level run for the short hold of design review M1 was
   refused by the rule of at most twelve runs; the one-word drop went into
   the adc reset run's second case instead (commit 275a65a).
6. make signoff on a clean clone of 275a65a (run release_1_4): SIGNOFF PASS
   for all four configurations, then --release for all four.
