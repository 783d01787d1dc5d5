Spare cells
===========

Release 1.3 (commit ac90f0d) is a new layout of release 1.2's function with 39 clusters of spare
cells, so that a later fix can be made in Metal1 to Metal5 alone. The plan is in the design
specification, Spare cells. Every figure here is from run release_1_3, a clean checkout of
ac90f0d with an empty build folder (run record release_1_3), unless a line names another run.
The outline, the pins, the macros and the power grid are release 1.1's: the routed DEF's die
area, 510 rows, PINS section, macro placements and SPECIALNETS section are identical to those of
release 1.1's routed DEF.

Plan against what was built
---------------------------

===========================================  ==========================  ===========================
figure                                       plan                        built
===========================================  ==========================  ===========================
clusters                                     one per grid point with     39 (three points in ring
                                             room                        banks dropped)
farthest site from a cluster's centre        200 um at most              193.1 um (at 1021.2,
                                                                         803.3 um, nearest r4c3)
spare cells / flops                          about 1,000 / about 100     1,018 / 97 (82 adc_clk,
                                                                         7 dec_clk, 8 ring_clk)
spare area                                   2.5 to 3.5% of cells        14,760 um2, 3.30% of
                                                                         release 1.2's cells, 3.20%
                                                                         of release 1.3's
tie nets, most loads                         8                           8 on a spare tie (8, 8, 8
                                                                         and 4 to 7 in a cluster),
                                                                         5 elsewhere
extra adc_clk flops                          about four                  four (r5c0, r3c0, r5c5,
                                                                         r4c5)
clusters with two more delay cells           near SRAM pin edges         12
utilization at first placement               53% +- 1.5                  54.09% (53.33% without
                                                                         spares)
===========================================  ==========================  ===========================

``make spare-report`` checked every spare by type on the routed layout: 609 gates with their
inputs on tie nets and outputs open, 78 diodes and 78 free ties unconnected, 156 loaded ties on
their own nets, and 97 flops with D on a tie net, SCE on scan_en, CLK on a leaf of their domain's
tree 4 to 9 clock buffers below its root, RESET_B on their domain's synchronized reset, Q only on
the next scan input, and none at a chain's head or tail. All 1,365 tie nets of the design have 8
loads or fewer.

.. code-block:: text

    spare area 14760.1 um2: 3.20% of the layout with the spares, 3.30% of the layout without them
    PASS  farthest site 193.140 um from its nearest cluster centre, limit 200 um (site 2103 of
          ROW_209_1, centre (1021.200, 803.250), nearest r4c3)
    PASS  tie nets: 1365, each with one tie and 8 loads or fewer (most on a spare tie 8,
          spare_r5c6_low2; on any other 5, net1039)
    PASS  flop CLK on a leaf: 97 flops, 4 to 9 clock buffers from the root
    spare report: all passed

Congestion at the clusters
--------------------------

After global routing the router's usage was read in every gcell (7.2 um) under each cluster, at
the derated capacity that the layer adjustments leave (60% off Metal2, 50% off Metal3, 15% above).
No gcell under a cluster has every signal layer used up, and no cluster has one layer used up in
half its gcells. Seven clusters have one to three gcells with Metal2 or Metal3 used up, each with
free tracks on the other layers:

.. code-block:: text

    cluster  gcells  Metal2_free  Metal3_free  Metal4_free  Metal5_free  Metal2_full  Metal3_full  gcells_full
    r0c0     12      4            0            11           11           0            3            0
    r0c2     15      3            0            6            8            0            3            0
    r2c0     15      0            1            4            7            1            0            0
    r2c2     15      0            1            5            8            1            0            0
    r3c1     15      0            1            1            1            2            0            0
    r3c2     12      0            0            4            8            1            1            0
    r3c5     20      1            0            4            4            0            1            0

r0c0 and r0c2 lie in the core's bottom rows, in the equalizer strip and in the channel between
ring banks 2 and 3. The full table is build/flow/reports/spare_congestion.txt. The die's tightest area is in the gap between
ring bank 1 and FIFO bank 0 (1008.0, 734.4 to 1036.8, 763.2 um), at 87% of what detailed
routing fills with ease, and no cluster sits there.

Worst paths by class
--------------------

``make path-classes`` on the sign-off run's parasitics:

.. code-block:: text

    func_140 slow setup adc_clk: timing loop/ted (Q) -> asymmetry comp./regs (D): 7, 0.398 ns, depth 43-45
    func_140 slow setup dec_clk: bit FIFO/bank0 (SRAM B_DOUT) -> bit FIFO/read (D): 5, 2.448 ns
    func     slow setup adc_clk: timing loop/ted (Q) -> asymmetry comp./regs (D): 7, 1.951 ns, depth 43-45
    func     fast hold  adc_clk: u_eq (Q) -> sample ring/bank0 (SRAM A_DIN): 1, 0.132 ns
                                 spare_r3c4_flop_adc1 (Q) -> timing loop/regs (scan in): 1, 0.133 ns
    func     fast hold  dec_clk: bit FIFO/read (Q) -> bit FIFO/bank0 (SRAM B_ADDR): 1, 0.134 ns
    shift    fast hold  scan_clk: port ring_in_valid -> register ring/station0 (D): 1, 0.099 ns
    capture  fast hold  scan_clk: register ring/port0 (Q) -> register ring/station0 (D): 7, 0.166 ns

At 140 MHz the worst adc_clk class is the timing error detector into the asymmetry
compensator's registers again, as in release 1.1, at +0.398 ns. The peak-fill compare, which
release 1.2's ECO left as the worst class at +0.391 ns, is no longer among the ten worst
endpoints now that synthesis and placement see it. No functional endpoint is below +0.3 ns at
140 MHz. The spare flops appear only on shift paths from their Q to the next scan input, with
hold met by 0.13 ns.

Before and after
----------------

Release 1.2 is run release_1_2 on commit 5ef8fdd (the ECO layout); release 1.3 is run
release_1_3 on commit ac90f0d.

=========================================  ==========================  ==========================
figure                                     release 1.2                 release 1.3
=========================================  ==========================  ==========================
setup, 115 MHz / 140 MHz                   +1.944 / +0.391 ns          +1.951 / +0.398 ns
hold, every mode and corner                +0.136 ns                   +0.110 ns (fast, shift)
insertion delay adc_clk / dec_clk, slow    1.943 / 1.54 ns             1.855 / 1.577 ns
skew adc_clk / dec_clk, slow               0.216 / 0.077 ns            0.144 / 0.084 ns
clock sinks adc_clk                        2,484                       2,566 (82 spare flops)
hold buffers                               427 cells, 0.88%            391 cells, 0.83% (0.86%
                                                                       without the spares)
static IR drop, 115 / 140 MHz              0.083 / 0.097%              0.074 / 0.088%
power, 115 / 140 MHz                       25.13 / 29.80 mW            26.01 / 30.86 mW
clock power, 115 / 140 MHz                 5.66 / 6.75 mW              6.17 / 7.36 mW
synthesized cells                          24,606 (23,943 logic)       24,606 (23,943 logic)
placed cells after placement repair        28,126 (release 1.1)        29,385 (28,367 without
                                                                       spares)
final cells (no fill)                      29,449                      30,284 (29,266 without
                                                                       spares)
standard-cell area                         448,258 um2                 461,836 um2 (447,075
                                                                       without spares)
utilization at first placement             53.30% (release 1.1)        54.09% (53.33% without
                                                                       spares)
wire length                                1,429,953 um                1,425,529 um
scan chains                                8 intact, 385 flops and     8 intact, 398 or 399
                                           396 on chain 7              flops
=========================================  ==========================  ==========================

The spare flops add 0.5 mW of clock power at 115 MHz and 0.6 mW at 140 MHz, and power as a whole
rises by about 1 mW. The layout is new, so its trees and hold cells differ from release 1.2's:
the new adc_clk tree is 0.09 ns shorter with a third less skew, and hold repair needed 36 fewer
cells. Hold reads 0.026 ns less, still above the layout's margin of 0.1 ns. The synthesized
netlist is release 1.2's, cell for cell, so no logic was added to reach a size. Without spares
the block places 28,367 cells, below the planned 31,000 as before.

Attempts and their causes
-------------------------

1. Grid. A square grid needed about 50 clusters to keep every site within 200 um around the
   macros, about 4% of the cell area. The staggered grid of 270 by 215 um needs 39, since in open
   rows it reaches 175 um against 200 for a square one of the same density.
2. Domain of the extra flops. With a bar of 16 flops of a domain within 200 um, the global
   placement gave r4c1 no ring_clk flop, where release 1.2's routed placement has 31 ring_clk
   flops within reach of it. With a bar of 10, both placements pick the same domain at all 39
   clusters (commit 9c1e62d).
3. First full layout (run spare_first, commit 58b102d with the bar of 16). Sign-off passed every
   check at both grades but the record, which still held release 1.1's figures (cell area,
   endpoints and power over their tolerance), as expected for a new layout run without
   ``--record``. The spare report then failed on spare_r5c0_flop_adc0: the stitch had put it
   last in chain 3's first adc_clk stretch, so its Q crossed the die to the dec_clk stretch at
   the FIFO read side (2,246 um), and placement repair buffered that net. The stitch now swaps
   the flop before a domain change with the nearest earlier flop that is no spare (commit
   cf802d8).
4. Congestion at r3c4. On the grid as drawn, r3c4 sat in the 56 um gap between ring bank 1 and
   FIFO bank 0, which carries the corridor's vertical wires to the FIFO, with Metal2 used up in 9
   of its 12 gcells and Metal4 in 2. Moved 60 um north within the gap it still had 5 such gcells,
   since the whole gap carries that traffic. Moved 110 um west into the corridor it has none,
   and the farthest site stays within 193.1 um. The route stage now stops on a cluster with half
   its gcells used up on one layer, and it did stop on r3c4 unmoved (commit ac90f0d).

Not checked: the spare report reads the routed DEF, which does not carry dont_touch, so that the
gates and ties kept it is checked by the finish stage on the database instead. No simulation
uses a spare; they are tied, and the equivalence checks and the gate-level runs pass with them
in the netlist.
