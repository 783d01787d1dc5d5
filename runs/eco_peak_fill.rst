Peak-fill ECO on release 1.1
============================

Station 5 gained the peak-fill register (interface specification, Station
5, bit FIFO) as an ECO on release 1.1's routed database (commit 84da1b0).
The RTL and testbench change is eco/peak_fill.patch, applied to a copy under
build/eco/src, and eco/eco_layout.tcl builds the changed cones into the
routed block with every start cell locked.

Goals
-----

The goals in signoff/butterwort_tr_eco.toml and
signoff/butterwort_tr_eco_140.toml were set from the figures below and
committed before the ECO's first run.

The cones come from `make eco-cones`: the patched RTL synthesized by the
base's script, both netlists evaluated on 65,536 random patterns with every
register output, port and macro output named alike.

==============================================  =======
cones (build/eco/cones.txt)                      count
==============================================  =======
registers added (peak_fill[10:0])                11
registers changed (u_port5.result_q[10:0])       11
cone gates                                       188
nets driven by cone gates and new flops          199
existing nets the cones read                     80
==============================================  =======

The same script run on release 1.1 with no logic change (`make eco-null`),
before the goals were set, added, removed and moved no cell and rerouted
no net. It took the fill out and put all 75,322 fill cells back, the
router found nothing to do, and the antenna repair of the global routes
only added jumpers to guides whose nets keep their detailed wires. A probe
of the frozen check on release 1.1's DEF with one fill cell renamed
counted no cell added or removed, so fill does not enter the figures. Run
again with the final script (run eco_null, commit 5ef8fdd), the stage
again built, swept and touched nothing, and the wire length stayed at
1,422,284 um.

Cells added, at most 245:

- 199 cone cells (188 gates and 11 flops),
- 22 hold cells, two for each new flop (the flops' scan links are short
  and the fast corner has 0.22 ns of skew between leaves),
- 20 antenna diodes, one for every ten new nets,
- 4 buffers, for two clock leaves, one scan_en net and one reset net, if
  no existing net near the flops has room,
- nothing from the script itself (the run without a logic change).

Nets rerouted, at most 605:

- 245 nets of the new cells above,
- 158 existing nets whose pins change: the 80 nets that the cones read, the
  11 old data nets of the changed registers, up to 6 clock, scan_en and
  reset nets, the scan link that the new flops join, and up to 60 input
  nets of swept gates,
- half as many again (202) for neighbours that the detailed router rips
  up and for long nets that antenna repair reroutes,
- nothing from the script itself.

Cells moved: 0, since every start cell is locked while the new cells are
legalized.

What the stage does
-------------------

`make eco-cones` compares the two synthesized netlists and finds exactly
the registers that the RTL change touches: the 11 new peak_fill flops and
the 11 result flops of station 5's register port whose read mux gained
the register. A structural comparison first flagged 2,415 registers,
because the second synthesis maps the whole netlist afresh, so the
comparison is by function on random patterns, and the equivalence check
of the final netlist against the new one decides.

eco/eco_layout.tcl then works on a copy of release 1.1's routed database:

1. It takes the fill out, builds the 188 cone gates and the 11 flops (as
   scan flops), moves the data inputs of the changed flops to the new
   cones, and sweeps the 54 gates of the old cones that nothing reads any
   more.
2. Cone inputs go to the net of their signal with room under the fanout
   limit of 8. Five signals had too little room (three bits of station 5's
   buffered register address, the FIFO's flush flag and wr_ptr[9]), so one
   new buffer takes each one's new loads.
3. The new flops go in two groups by position. No leaf near them had room,
   since the tree was built with clusters of 8, so each group gets a new
   leaf buffer, a copy of its neighbours' master, on the trunk net above
   them (clknet_8_13__f and clknet_8_14__f, 7 loads each before).
4. The flops join chain 7 ahead of u_regring.u_port5.result_q[6], the
   nearest adc_clk link. Reset and scan_en come from nets with room.
5. New cells are legalized with every start cell locked, the touched nets
   lose their wires, and incremental global routing, hold repair, detailed
   routing and antenna checks follow. The start's fill goes back where no
   new cell stands and new fill closes the gaps.

Attempts
--------

Each attempt ran the stage on release 1.1's routed database from the
same cones. The first four failed; the fifth is the recorded run.

1. Layout, ECO stage of commit 0f34f6a (failed). The stage stopped at
   wr_ptr[9] of the FIFO's write side: every net of that signal already
   had 8 loads, and a cone input may not join a net past the fanout
   limit. Fix: where no net of a signal has room, one new buffer takes
   that signal's new loads (five buffers in the end).
2. Layout, same commit with that fix (failed). The sweep of the dead
   gates crashed the layout tool: it held cell handles that an earlier
   deletion in the same sweep had freed. Fix: the sweep looks each gate
   up by name before it deletes it. Both fixes are in commit 6e7746f.
3. Layout and full sign-off at 115 MHz, commit f5ea92f (failed). The
   frozen check passed (206 cells added, 0 moved, 448 nets rerouted),
   but parasitics failed on 41 nets. The new flops' names were stored
   without the escapes that the netlist's names carry, so the extracted
   nets did not match the netlist; and six flops hung on existing leaves
   up to 390 um away. Fix (commit cc4bdcb): names stored escaped, and the
   new flops in two groups by position, each on a new leaf buffer, a copy
   of its neighbours' master, on the trunk net above the nearest leaves.
4. ``make signoff`` on a clean clone of cc4bdcb (failed, run
   eco_views_clean). The layout was right, but the picture step stopped
   on the escaped names, and the views step then resynthesized the
   patched RTL into release 1.1's netlist path and laid the ECO folder
   out afresh: make passes -o to no deeper make, and the inner make had
   the base netlist's path. Earlier runs had not shown it, because their
   files' dates happened to leave the base netlist newer than the patched
   copy. Fix (commit 5ef8fdd): the inner make gets the ECO's netlist, the
   base stages in the ECO's folder are secondary there, and a checksum
   guard around each views and checks step fails the step if release
   1.1's netlist or routed database, or the ECO's, changes. With a base
   input touched after the ECO, the guard stopped the step, as it must.
5. ``make signoff`` on a clean clone of 5ef8fdd (run release_1_2): SIGNOFF
   PASS for all four configurations. Its figures follow.

Frozen check
------------

Sign-off's frozen check compares the ECO's routed DEF with release 1.1's
(run release_1_2, both ECO configurations, the same figures):

=====================  =======  =========  ==========
figure                 value    goal       result
=====================  =======  =========  ==========
cells added            206      245        met
cells removed          54       (listed)   met
cells resized          0        (none)     met
cells moved            0        0          met
nets rerouted          442      605        met
=====================  =======  =========  ==========

Ports, pins, pin order, outline, placement, clock tree and the TopMetal1
grid show no change outside the except list, and no name on the list
matches nothing (`make eco-checks` checks the list against the stage's
change report first). The 206 added cells are the 188 cone gates, the
11 flops, five data buffers and two clock leaf buffers. No hold cell and
no antenna diode was needed. 278 fill cells gave way to new cells.

Against the goals: cells added came 39 under the bound, since the plan
allowed 22 hold cells and 20 diodes that were not needed; nets rerouted
came 163 under, since the router disturbed fewer neighbours than the
allowance of half as many again.

Before and after
----------------

Release 1.1's figures are from its release run (run release_1_1, commit
84da1b0); the ECO's from run release_1_2. Both base configurations were
signed off again in run release_1_2 on release 1.1's layout, with the
same figures as release 1.1.

================================================  ==================  ==================
figure                                            release 1.1         release 1.2 (ECO)
================================================  ==================  ==================
setup, 115 MHz (adc_clk, slow)                    +2.041 ns           +1.944 ns
setup, 140 MHz (adc_clk, slow)                    +0.488 ns           +0.391 ns
hold, every mode and corner (fast)                +0.136 ns           +0.136 ns
insertion delay, adc_clk / dec_clk, slow          1.945 / 1.538 ns    1.943 / 1.538 ns
skew, adc_clk / dec_clk, slow                     0.218 / 0.075 ns    0.216 / 0.077 ns
clock sinks, adc_clk                              2,473               2,484
hold buffers                                      427, 0.88%          427, 0.88%
IR drop, VDD, 115 / 140 MHz                       0.08% / 0.10%       0.08% / 0.10%
power, DVD 8x workload, 115 / 140 MHz             25.09 / 29.75 mW    25.13 / 29.80 mW
synthesized cells (logic)                         24,550 (23,832)     24,606 (23,943)
registers                                         3,080               3,091
cells in the routed block (no fill)               29,297              29,449
standard-cell area                                446,319 um2         448,258 um2
wire length                                       1,422,285 um        1,429,953 um
scan chains                                       8 x 385             7 x 385, 1 x 396
timed endpoints                                   18,684              18,750
================================================  ==================  ==================

The insertion delay, skew and hold-buffer figures are from `make
clock-report` and `make hold-buffers` on release 1.1's layout and from
`make eco-checks` on the ECO's, both in run release_1_2. The scan chains
shift intact through all eight chains, and the four-state reset check
passes on the patched RTL, the ECO's synthesized netlist and its routed
netlist (`make eco-checks`).

Path classes
------------

`make eco-path-classes` times the ECO layout with sign-off's parasitics.
At 140 MHz the peak-fill compare is now the worst class of adc_clk:

.. code-block:: text

    func_140 slow_1p08V_125C setup adc_clk
    * bit FIFO/write (Q) -> bit FIFO/regs (D): 9 paths, +0.391 ns, depth 28-29
    * timing loop/ted (Q) -> asymmetry comp./regs (D): 1 path, +0.486 ns, depth 43
    func fast_1p32V_m40C hold adc_clk
    * timing loop/filter (Q) -> timing loop/filter (scan in): +0.137 ns
    every functional setup endpoint of the 140 MHz grade below +0.3 ns: none

The new paths run from the write pointer through the level's subtraction
and the compare with the stored peak into the peak-fill flops, 28 to 29
cells deep, all within station 5's cones. They cost 0.097 ns of release
1.1's margin at both periods and leave every other class as it was. In
capture (analysis only), the FIFO's Gray read pointer into the write
side's synchronizer reads +0.170 / +0.273 / +0.445 ns at the fast,
typical and slow corners, against +0.176 / +0.283 / +0.462 ns before;
the ring crossings are unchanged. No capture path misses hold.
