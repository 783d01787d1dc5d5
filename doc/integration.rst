Butterwort-TR integration notes
===============================

``butterwort_tr`` is placed on the chip as a hard block. It takes two
8-bit samples per adc_clk cycle from the AFE, recovers the channel bits and
hands 32-bit words to the decoder on dec_clk, and is configured over the
register ring on ring_clk. These notes give the chip team what it needs to
place, connect, time and test it. Figures come from the release sign-off
run of release 1.3 (release_1_3) unless a line names another run.

Release 1.3 is a new layout of release 1.2's function, with the peak-fill
register of station 5 (interface specification, Station 5) in the RTL and
39 clusters of spare cells over the standard-cell area. Its ports, pins,
outline and supply grid are those of releases 1.1 and 1.2, but every
placed cell, tree and wire is new, so release 1.3 replaces every view of
the earlier releases. A later fix made in Metal1 to Metal5 alone, with the
spares, applies only to chips built on release 1.3's base layers. Each
release is rebuilt and signed off from its own commit: release 1.1 from
84da1b0, release 1.2 from 5ef8fdd and release 1.3 from ac90f0d.

The block comes in two speed grades from one layout: adc_clk at the
specification's 115 MHz (8.695 ns) and at 140 MHz (7.142 ns). The layout is
closed at 7.142 ns and signed off at both periods. Only adc_clk's period
differs between the grades; dec_clk, ring_clk, scan_clk and every port
budget in ns are the same. At 140 MHz the workload carries 254.8 Mb/s, and
the lowest channel rate the loop can follow rises from 14.4 to 17.5 Mb/s
(W below 16 samples), so CD 4x needs the 115 MHz grade.


Views
-----

On a checkout of release 1.3's commit, ``make handoff`` writes every view
of the release to build/views and reads each one back.

==================================  ===============================================  ================================
view                                file in build/views                              read back by
==================================  ===============================================  ================================
layout                              butterwort_tr.gds (kit cells and SRAMs merged)   GDS check, sign-off DRC and LVS
abstract                            butterwort_tr.lef                                abstract check
netlist, scan inserted, routed      butterwort_tr.v                                  scan shift and four-state checks
timing models                       butterwort_tr_<corner>.lib                       timing-view check, per corner
parasitics                          butterwort_tr_<corner>.spef                      timing-view check, per corner
constraints, 115 MHz                butterwort_tr_func.sdc, butterwort_tr_shift.sdc  timing-view check
constraints, 140 MHz                butterwort_tr_func_140.sdc, and the shift SDC    timing-view check, adc_clk at
                                                                                     7.142 ns
hold cells by class                 butterwort_tr_hold_buffers.txt                   hold-buffer check
==================================  ===============================================  ================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Each
check is seen to fail on a faulty copy of its view (``make views-fault``
and ``make gds-check-fault``): an abstract without adc_clk, a model whose
dec_clk arcs hang on another pin, parasitics that lack one net, 140 MHz
constraints that kept the 115 MHz period, and a GDS without one SRAM
master. Shift mode is the same at both grades, so there is one shift SDC.

Limits of the views:

* The timing models cover the functional mode only. Each corner was written
  in a session of its own, from the functional constraints without a
  driving cell on the ports, so the clock port's driver is not counted into
  the arcs. Exceptions that end inside the block (the bounded crossings and
  the sample ring's two-cycle read) do not appear in a model. The arcs
  between ports and registers do not depend on the period, so one model per
  corner serves both grades.
* The three SPEF files come from the one set of extraction rules that the
  platform has, which are nominal, so the three files are alike. Sign-off
  extracts with the same rules and scales the capacitance by 1.12 at the
  slow corner and 0.88 at the fast one; the chip flow should scale these
  files likewise.
* The kit characterizes the SRAMs fast at -55 C, not at the specification's
  -40 C. Every fast-corner figure that involves an SRAM (fast hold slack
  into the SRAM pins, fast setup from the SRAMs' read data) rests on that
  view. The SRAMs' hold requirement at -40 C is somewhat higher than the
  view gives, and the 0.1 ns hold margin of the layout is meant to cover
  it. The timing models' arcs run between ports and registers and pass no
  SRAM.
* Synthesis, the layout stages and the timing models read the flow
  platform's standard-cell Liberty, the one that sign-off reads.
* The sample ring's banks have no minimum cycle time in their timing views
  or data sheet, only a 0.4 ns minimum clock pulse width, which sign-off
  checks. At 140 MHz a bank's slow read settles about 0.25 ns before the
  next edge, which may write the same bank. The chip team should confirm
  the bank's cycle time at 7.142 ns with the memory's supplier before
  using the 140 MHz grade.


Outline, supplies and pins
--------------------------

The die is 1723.68 x 1156.68 um (1,993,746 um2), the core 1700.64 x
1134.00 um. Signals use Metal1 to Metal5 and leave on Metal2 and Metal3 at
the die edge. TopMetal2 is free for the chip's grid.

The supply pins are 49 vertical TopMetal1 stripes each of VDD and VSS over
the whole core. With the supplies ideal at those pins, the block's own
static IR drop at the slow corner on the DVD 8x workload is 0.63 mV on VDD
and 0.80 mV on VSS at 115 MHz (26.0 mW), 0.07% of 1.08 V, and 0.75 mV and
0.95 mV at 140 MHz (30.9 mW), 0.09%. Nearly all of the 3% budget is left to
the chip's grid and bumps.

The pins are grouped by interface: the AFE on the west edge with adc_clk in
its middle, the decoder on the east edge with dec_clk beside the FIFO, the
register ring on the east half of the north edge, the servo outputs at the
west end of the north edge, and the scan ports on the south edge. Every
pin with its layer and position is listed in Butterwort-TR pins, a table
generated from the abstract (``make doc-tables``).


Clocks and port budgets
-----------------------

Each functional clock enters through a clock mux that selects scan_clk when
scan_mode is 1, and has its own tree from that mux. Insertion delay is
measured from the clock port to every sink, SRAM clock pins included
(project clock report on the routed layout):

==========  ==================  ====================  ====================  ====================
clock       period              slow, latest / mean   typical               fast
==========  ==================  ====================  ====================  ====================
adc_clk     8.695 ns (115 MHz)  1.86 / 1.77 ns        1.22 / 1.15 ns        0.86 / 0.80 ns
            7.142 ns (140 MHz)
dec_clk     10 ns               1.58 / 1.53 ns        1.04 / 1.00 ns        0.72 / 0.70 ns
ring_clk    40 ns               1.05 / 1.05 ns        0.69 / 0.68 ns        0.47 / 0.47 ns
==========  ==================  ====================  ====================  ====================

The trees are the same at both grades, since the layout is one. Skew within
a domain, SRAM clock pins and spare flops included, is at most 0.14 ns
(adc_clk, slow).

The specification caps insertion delay on adc_clk and dec_clk at 2.7 ns at
the slow corner, because the AFE and decoder trees are built to that
figure, so the chip can add up to about 0.85 ns ahead of the block to
balance. In shift mode scan_clk reaches the port registers at 2.09 ns mean
at the slow corner, through the clock muxes and the same trees.

Port budgets are counted from the mean clock arrival at each clock's port
registers, and sign-off finds every functional port register within
0.04 ns of that mean (0.11 ns for scan_clk in shift mode):

================================  ==========  ===========  ===========
ports                             clock       max (ns)     min (ns)
================================  ==========  ===========  ===========
afe_data0, afe_data1, afe_valid   adc_clk     3.5 input    0.4 input
servo_lock, servo_defect          adc_clk     4.3 output   0.0 output
dec_word, dec_valid               dec_clk     4.5 output   0.0 output
dec_ready                         dec_clk     4.5 input    0.0 input
ring_in_valid, ring_in_data       ring_clk    18.0 input   0.0 input
ring_out_valid, ring_out_data     ring_clk    18.0 output  0.0 output
scan_in (functional mode)         adc_clk     2.0 input    0.0 input
scan_out (functional mode)        adc_clk     2.0 output   0.0 output
all data ports (shift mode)       scan_clk    10.0         0.0
================================  ==========  ===========  ===========

Inputs are driven by an sg13g2_buf_4; outputs see 20 fF, the servo outputs
50 fF. The reset ports are asynchronous and carry no budget. The budgets
keep their values in ns at the 140 MHz grade, so the block has less of the
adc_clk cycle inside: 7.142 - 3.5 - 0.25 = 3.4 ns after the AFE inputs, for
example, against 4.9 ns at 115 MHz. Sign-off times both grades with these
budgets.


Resets
------

Each domain has an active-low reset that is asserted asynchronously and
released through a two-flop synchronizer on its own clock, so a domain
leaves reset on the second rising edge of its clock after the port rises.
The clocks must run for the release. The sequence at power-up is the same
for every domain: hold the reset low with the clock running, release it,
and wait two clock cycles before expecting activity.

Two limits keep the register ring's handshakes safe. adc_rst_n must stay
low for at least 160 ns (four ring_clk periods), and adc_clk must run, at
more than twice the ring_clk frequency, whenever ring_rst_n is used.

A reset of one domain alone does this at the ports:

==============  ==============================================================================
reset           ports
==============  ==============================================================================
adc_rst_n       servo_lock and servo_defect go low. The FIFO's read side is flushed on dec_clk,
                so dec_valid is low from the flush until the first new word, and no word from
                before the reset comes out. Ring packets addressed to the datapath's units are
                answered "in reset" until the units leave reset. Configuration returns to its
                defaults.
dec_rst_n       dec_valid goes low at once. The write side drops the words packed during the
                flush and counts them; the loop keeps running, and servo_lock stays as it was.
ring_rst_n      ring_out_valid goes low. Configuration and the datapath are unchanged. A
                transaction already handed to a unit is completed once, one not yet handed over
                is dropped.
==============  ==============================================================================


Test
----

Every flop is a scan flop, on eight chains from scan_in[n] to scan_out[n]
(398 or 399 flops each, the 97 spare flops included, none of them at a
chain's head or tail). Butterwort-TR scan chains, generated from the
layout's stitch report, lists each chain's length and the clock domains it
crosses in order. scan_en has its own buffer tree and is also the test
enable of the clock gates.

Shift is signed off at a 40 ns scan_clk. The procedure:

1. Hold adc_rst_n, dec_rst_n and ring_rst_n low and set scan_mode to 1.
   The reset synchronizers' bypass is built of gates, so a reset must not
   change while scan_mode does.
2. Release the resets. With scan_mode at 1 they reach the flops directly,
   so they must stay high for as long as the chains are to hold data.
3. Set scan_en to 1 and shift with scan_clk. The functional clocks are
   deselected by the clock muxes and may run or stop.
4. For capture, set scan_en to 0 and give one scan_clk pulse, then shift
   out with scan_en at 1.

Capture (scan_mode = 1, scan_en = 0) is not one of the two modes that the
specification signs off, so sign-off does not time it. In capture the
crossings between the functional domains become paths of one clock,
scan_clk, launched through one domain's tree and captured through
another's. We timed capture with its own constraints
(constraints/capture.sdc, analysis only) at every corner on the released
layout. The capture tree runs later than the launch tree by up to 0.15 ns
at the fast corner and 0.25 ns at the slow corner on these paths, and the
worst crossings are:

=====================================================  =========  =========  =========
crossing in capture, hold slack                        fast       typical    slow
=====================================================  =========  =========  =========
ring port to station (adc to ring)                     +0.166 ns  +0.284 ns  +0.508 ns
FIFO read side to write side (dec to adc)              +0.172 ns  +0.267 ns  +0.421 ns
station to ring port (ring to adc)                     +0.185 ns  +0.308 ns  +0.518 ns
=====================================================  =========  =========  =========

No capture path misses hold at any corner, so ATPG need not mask the
crossings for hold, and a single scan_clk pulse at the 40 ns period serves
for capture. Before the hold exceptions of the crossings were narrowed to
the functional clocks, the FIFO pointers had only +0.033 ns at the fast
corner (run signoff_outline_goal). The figures above are those of release
1.3's layout (run release_1_3, ``make path-classes``); on release 1.2's the
worst was +0.149 ns at the fast corner. A layout change must
have the capture timing run again (``make path-classes``). Capture does not
depend on adc_clk's period, since it runs on scan_clk alone.

ATPG must still treat these as fixed:

* The six SRAMs are not scanned. Their read data is unknown to ATPG unless
  it models the memories, so the registers that capture SRAM read data
  (the sample ring's read bus and read holding registers and the FIFO's
  read capture) take X and must be masked in that case.
* The reset ports reach the flops directly in scan mode. Constrain them
  high through shift and capture.
* The synchronizers capture their functional inputs in capture like any
  other flop. Their second stages see the first stages one pulse later, so
  they need no special handling at a single-pulse capture.
* The 97 spare flops capture their tied D (0) and shift like every other
  flop. A later metal fix that uses one changes what it captures, so the
  patterns must be generated again for such a chip.


Spare cells and metal-only fixes
--------------------------------

Release 1.3 carries 1,018 spare cells in 39 clusters (design specification,
Spare cells), each named ``spare_<cluster>_<role>``, such as
spare_r2c4_nand2 or spare_r4c5_flop_dec3. Every site of the block lies
within 193.1 um of a cluster's centre. Spare gates have their inputs on
tie-low nets and their outputs open, and the spare flops are clocked by a
leaf of their domain's tree, reset by their domain's synchronized reset,
tied at D and stitched into the scan chains. ``make spare-report`` lists
every spare by cluster and checks these connections on the routed layout.

A metal-only fix on release 1.3 rewires spare gates and the D and Q of
spare flops in Metal1 to Metal5 and adds no cell, so it applies only to
chips built on release 1.3's base layers. Those are recorded in
doc/base_layers.txt, a digest of every placed component of the routed
layout with its master, place and orientation, fill included, written by
``make base-layers``. ``make base-layers-check`` compares a routed layout
with it and names the first component that differs, so a fix can show
that it starts from release 1.3 and keeps its base layers.

Release 1.4: servo lock qualifier, a metal-only fix
--------------------------------------------------

Release 1.4 changes one output. servo_lock reads 0 from the edge at which
servo_defect rises until the loop has left the last queued defect and the
lock detector has restarted its window (interface specification, Servo).
Register 0x0A still reads the lock flag, so software that polls it sees no
change, and servo_defect, every other port and every register behave as in
release 1.3. Both servo outputs still leave straight from their registers,
so their port budget is unchanged. A servo loop that qualified its tracking
with servo_lock now sees it drop at the first word of each defect and come
back one whole 256-pair window after the loop has resumed.

The fix is wired from spare cells of clusters r3c3 and r5c0 in Metal1 to
Metal5 and their vias. It applies only to chips built on release 1.3's base
layers: every placed component, fill included, is that of release 1.3
(doc/base_layers.txt, checked on the ECO layout by ``make eco-checks``), and
no cell was added, removed, moved or resized. These masks change, as the
mask list (``make eco-layout-checks``, build/eco/checks/mask_list.txt) finds
them between release 1.3's GDS and release 1.4's:

=================  =========  =================================================
mask               GDS layer  change
=================  =========  =================================================
Metal1             8/0        19 shapes removed, 22 added, 16.4 um2 of XOR
Via1               19/0       100 vias
Metal2             10/0       78 shapes removed, 102 added, 80.0 um2
Via2               29/0       132 vias
Metal3             30/0       38 shapes removed, 79 added, 212.9 um2
Via3               49/0       53 vias
Metal4             50/0       5 shapes removed, 50 added, 436.4 um2
Via4               66/0       35 vias
Metal5             67/0       1 shape removed, 28 added, 512.8 um2
=================  =========  =================================================

Every other layer, Activ, GatPoly, Cont, TopVia1 and TopMetal1 among them,
and every pin and text layer are the same (run release_1_4). The hand-off
views of release 1.4 (``make eco-handoff``, build/eco/views) replace
release 1.3's for chips that take the fix. Its abstract and its
constraints per mode are identical to release 1.3's, and its timing models
differ from them by at most 1.6 ps in any arc at any corner, so a chip
timed with release 1.3's views needs no new budget. The 1,008 spare cells
that the fix did not use stay as they were for a later fix, r3c2 and r3c0
with the same cells as r3c3 had (spare report of the ECO layout,
build/eco/checks/spares_eco.txt). Release 1.3's views stay valid for chips
built without the fix, and release 1.3's figures in these notes hold for
release 1.4 as well.
