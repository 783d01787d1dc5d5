Butterwort-TR integration notes
===============================

``butterwort_tr`` is placed on the chip as a hard block. It takes two
8-bit samples per adc_clk cycle from the AFE, recovers the channel bits and
hands 32-bit words to the decoder on dec_clk, and is configured over the
register ring on ring_clk. These notes give the chip team what it needs to
place, connect, time and test it.

Release 2.0 is one RTL laid out on two outlines. The standard block keeps
release 1.3's outline, pins, macro placement, power grid and spare-cell
grid. The compact block is 20.4% smaller in area and has the same ports,
with each interface on the same edge as on the standard block. Release
1.4's servo fix is now part of the RTL, and both layouts were made anew
from its synthesis, so every placed cell, tree and wire is new. Release
2.0's views replace every earlier view for a new chip, and neither layout
has release 1.3's base layers.

servo_lock behaves at the ports exactly as release 1.4's metal fix made it,
edge by edge. It reads 0 from the edge at which servo_defect rises until
the loop has left the last queued defect and the lock detector has
restarted its window (interface specification, Servo). Register 0x0A still
reads the lock flag, so software that polls it sees no change, and
servo_defect, every other port and every register behave as in release
1.3. Both servo outputs still leave straight from their registers, so
their port budget is unchanged. A servo loop that qualified its tracking
with servo_lock on release 1.3 now sees it drop at the first word of each
defect and come back one whole 256-pair window after the loop has resumed.

Release 2.1 adds a third block from the same function, the two-macro
block, which holds the sample ring and the bit FIFO in two large macros
instead of six and runs at 115 MHz only. Release 2.0's two blocks stand
unchanged in release 2.1, with the same base layers. The two-macro block
has a section of its own below (Two-macro block).

Release 2.2 laid the standard block out again for less power, with the same
pins and outline and new base layers, but missed its power goals and was
not signed off. Release 2.3 completes that work with clock gates on every
enable set, again with new base layers, meets both power goals and is
signed off (run release_2_3). The compact and two-macro blocks stand
unchanged. The
new standard block has a section of its own below (Standard block of
release 2.3).

Release 2.4 mends the timing loop and the replay controller, and lays all
three blocks out anew from that RTL, each with new base layers, on the
same outlines, pins and macro places. The loop used to lock falsely when
W_init was a few per cent off the channel's period (a fraction of a per cent
at DVD 1x), slipping bits while the lock flag and servo_lock read 1, and a
pass_len written during a replay pass could make the read skip a ring lap.
A frame check now moves W towards the channel's period at every frame and
is needed for lock (design specification, Frequency detector and Lock
detector). Release 2.4's views replace every earlier view for a new chip.
Firmware sees three changes:

- W_init can be written from the nominal speed. The loop pulls in from
  -9.0% to +14.6% at DVD 8x and from -8.4% to +10.5% at DVD 1x (design
  specification, Frequency detector, for every speed).
- Lock comes later: the lock flag, and servo_lock with it, needs two DVD
  frames of the right length after the first two syncs, about 3.5 frames
  from a start. In the model that is edge 2,896 of the DVD 8x workload with
  W_init on the channel's period and up to 4,944 with it 1% off, and edges
  23,630 and up to 37,710 at DVD 1x.
  Across a defect or replay the flag keeps what it had, so servo_lock comes
  back one window after the resume, as before. A loop that cannot pull in
  never reads locked.
- For CD, firmware writes run_max 11, frame_len 588 and sync_runs 2
  (station 2, 0x05, 0x0D and 0x0E), as well as defect_level 0. The DVD
  defaults need no write.

Release 2.5 completes the timing loop's frame rules and lays all three
blocks out anew from that RTL, each with new base layers, on the same
outlines, pins and macro places. An unflagged disturbance that read as a
sync (AFE data held at one level for a few cycles) could end a false frame
and throw W off, and CD data with two long runs in a row could keep the
loop from locking. The mark nearest frame_len now ends a frame, and a frame
moves W and the frame flag only with an agreeing frame before it (design
specification, Frequency detector and Lock detector). Release 2.5's views
replace every earlier view for a new chip. Firmware sees no change: the
registers, their defaults and the CD settings are release 2.4's, and lock
still comes about 3.5 frames after a start.

Release 2.6 mends the frame rules while the loop acquires and lays all
three blocks out anew from that RTL, each with new base layers, on the same
outlines, pins and macro places. At W 9% to 10% low, data 11T runs read
long enough to pass for syncs, and the loop could fail to lock inside the
stated DVD 1x range on the 140 MHz grade. Every frame mark now has a length
and is weighed against the mark that opened the count (design
specification, Frequency detector). Release 2.6's views replace every
earlier view for a new chip. Firmware sees no change in the registers,
their defaults or the CD settings. W_init may now be up to 11.1% low at
DVD 1x on either grade (8.4% and 10.0% in release 2.5).

Which release a chip takes depends on the base layers it is built on:

================================================  ================================================
chip                                              release and views
================================================  ================================================
new chip with the standard block                  release 2.6, the standard views
new chip with the compact block                   release 2.6, the compact views
new chip with the two-macro block (115 MHz only)  release 2.6, the two-macro views
built on release 2.5's base layers                release 2.5 (bf9096f); the mark lengths need new
                                                  base layers
built on release 2.4's base layers                release 2.4 (7d3066e); the frame rules need new
                                                  base layers
built on release 2.3's base layers                release 2.3 (01f125a), or release 2.0 and 2.1
                                                  for the compact and two-macro blocks; the loop
                                                  mend needs new base layers
built on release 1.3's base layers                release 1.4 (275a65a) for the servo fix and for
                                                  any later metal fix, release 1.3 (ac90f0d)
                                                  without a fix
built on an earlier layout                        its own release, rebuilt from its commit
================================================  ================================================

Each release is rebuilt and signed off from its own commit: release 1.1
from 84da1b0, release 1.2 from 5ef8fdd, release 1.3 from ac90f0d, release
1.4 from 275a65a, release 2.0 from 3b29996, release 2.1 from 401ea37,
release 2.2 from 63c93b6, release 2.3 from 01f125a, release 2.4 from
7d3066e, release 2.5 from bf9096f and release 2.6 from 3e5e91b; release 2.1
rebuilds release 2.0's two blocks, and releases 2.2 and 2.3 the compact and
two-macro blocks, with the same base layers. Release 2.2's standard block
was open on its power goals, so no chip takes it; release 2.3's standard
block replaces it.
What a chip on release 1.3's base layers still needs from these notes is kept in the last
section, marked as release 1.3's or 1.4's.

Each six-macro outline comes in two speed grades from one layout, with adc_clk at the
specification's 115 MHz (8.695 ns) and at 140 MHz (7.142 ns). Each layout
is closed at 7.142 ns and signed off at both periods, as the configurations
butterwort_tr and butterwort_tr_140 (standard) and butterwort_tr_compact
and butterwort_tr_compact_140 (compact). Only adc_clk's period differs
between the grades. dec_clk, ring_clk, scan_clk and every port budget in
ns are the same. At 140 MHz the workload carries 254.8 Mb/s, and the lowest
channel rate the loop can follow rises from 14.4 to 17.5 Mb/s (W below 16
samples), so CD 4x needs the 115 MHz grade.

Release 2.0's figures come from the sign-off runs of these four
configurations and from the project's own checks on the same two layouts,
as each line names. They were made on the head before the release commit
and given again, every one, by release 2.0's release run on a clean
checkout of 3b29996 (run release_2_0), in which all four configurations
passed sign-off and its release bars. Run release_2_1 rebuilt both layouts
from a clean checkout of 401ea37, matched both digests and gave every one of
these figures again.

Every make target of release 2.0 named below works on the compact block
when ``LAYOUT=compact`` is added, and then reads and writes folders of its
own.


Views
-----

On a checkout of release 2.0's commit (3b29996), ``make handoff`` writes every view
of the standard block to build/views and reads each one back. ``make
handoff LAYOUT=compact`` does the same for the compact block in
build/views_compact. Both folders hold the same file names, and the
read-back logs are in the logs folder of each.

==================================  ===============================================  ================================
view                                file in build/views or build/views_compact       read back by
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
and ``make gds-check-fault``, on both outlines): an abstract without
adc_clk, a model whose dec_clk arcs hang on another pin, parasitics that
lack one net, 140 MHz constraints that kept the 115 MHz period, and a GDS
without one SRAM master. Shift mode is the same at both grades, so there is
one shift SDC.

The two sets of views have the same ports, the same model pins and the
same arcs in their timing models (on adc_clk, for example, 26 setup checks
and 20 clock-to-output arcs in both), as the timing-view check of each
folder reports. Their delays, trees and parasitics differ, so a chip must
read every view from the folder of the outline it places and never mix the
two sets.

Limits of the views:

* The timing models cover the functional mode only. Each corner was written
  in a session of its own, from the functional constraints without a
  driving cell on the ports, so the clock port's driver is not counted into
  the arcs. Exceptions that end inside the block (the bounded crossings and
  the sample ring's two-cycle read) do not appear in a model. The arcs
  between ports and registers do not depend on the period, so one model per
  corner serves both grades.
* The three SPEF files of each outline come from the one set of extraction
  rules that the platform has, which are nominal, so the three files are
  alike. Sign-off extracts with the same rules and scales the capacitance
  by 1.12 at the slow corner and 0.88 at the fast one. The chip flow should
  scale these files likewise.
* The kit characterizes the SRAMs fast at -55 C, not at the specification's
  -40 C. Every fast-corner figure that involves an SRAM (fast hold slack
  into the SRAM pins, fast setup from the SRAMs' read data) rests on that
  view. The SRAMs' hold requirement at -40 C is somewhat higher than the
  view gives, and the 0.1 ns hold margin of each layout is meant to cover
  it. The timing models' arcs run between ports and registers and pass no
  SRAM.
* Synthesis, the layout stages and the timing models read the flow
  platform's standard-cell Liberty, the one that sign-off reads.
* On every block and at both grades, the sample ring's two-cycle read
  takes the word read at odd edge t from the bank's A_DOUT at t+2. At t+1
  the ring writes with A_REN low, to the bank being read on 512 - D of every
  512 reads, so on most reads at the default registers (D of 32 to 160). The macro's data sheet
  shows no A_DOUT in a write cycle, in its truth table or its waveform, and
  its Liberty clock-to-output arc has no condition, so neither the timing
  models nor sign-off can see the dependence. The read rests on the
  macro's simulation model, which holds the output through the write, and
  the two-macro block's held read rests on it too (design specification,
  Read pipeline). The chip team should confirm this behaviour with the
  memory's supplier before tapeout, as for the cycle time below.
* The sample ring's banks have no minimum cycle time in their timing views
  or data sheet, only a 0.4 ns minimum clock pulse width, which sign-off
  checks. At 140 MHz a bank's slow read, as the project's read-time check
  times it on each routed layout with OCV and uncertainty, ends 0.095 ns (standard) and 0.096 ns (compact)
  before the next edge, which may write the same bank (Butterwort-TR
  verification, Read time of the ring macros; run release_2_1). The chip
  team should confirm the bank's cycle time at 7.142 ns with the memory's
  supplier before using the 140 MHz grade on either outline.


Outline, supplies and pins
--------------------------

The two abstracts (butterwort_tr.lef in build/views and in
build/views_compact, as the abstract check read them back) compare as
follows.

=========================  ====================================  ====================================
                           standard                              compact
=========================  ====================================  ====================================
die                        1723.68 x 1156.68 um                  1536.96 x 1031.94 um
die area                   1,993,746 um2                         1,586,051 um2, 20.4% less
core                       1700.64 x 1134.00 um                  1513.92 x 1009.26 um
aspect                     1.49:1 (core 1.5:1)                   1.49:1 (core 1.5:1)
signal pins                112                                   112
pins per edge              west 19, north 38, east 36, south 19  west 19, north 38, east 36, south 19
signal pin layers          Metal3 west and east, Metal2 north    Metal3 west and east, Metal2 north
                           and south                             and south
supply pins                VDD and VSS on TopMetal1, 49 shapes   VDD and VSS on TopMetal1, 20 shapes
                           of each                               of each
obstructions               Metal1 to TopMetal1 over the whole    Metal1 to TopMetal1 over the whole
                           die                                   die
settings                   flow/outlines/standard.tcl            flow/outlines/compact.tcl
=========================  ====================================  ====================================

Signals use Metal1 to Metal5 on both blocks and leave on Metal2 and Metal3
at the die edge. TopMetal2 is free for the chip's grid. The compact die is
within the specification's 1,600,000 um2, and its ring banks stand in a
column west of the corridor, in two pairs whose pins face 92.16 um
channels, with 58.14 um between the pairs. The FIFO banks are stacked at
the east edge around a 101.53 um channel on both outlines (design
specification, Compact outline).

The supply pins are vertical TopMetal1 stripes over the whole core, 75.6 um
apart. The compact block has 20 stripes of each supply. The standard block
has 23 full-height stripes of VDD and 22 of VSS, and also short pieces of
both (26 of VDD, 27 of VSS) in the two 40.32 um channels between its ring
banks, which is why its abstract lists 49 shapes of each.

With the supplies ideal at those pins, the block's own static IR drop at
the slow corner on the DVD 8x workload is at most 0.12% of 1.08 V on either
rail (sign-off run of each configuration, run release_2_0):

=========================  ========  ========  ========  ==========
configuration              power     VDD       VSS       worst rail
=========================  ========  ========  ========  ==========
butterwort_tr              26.64 mW  0.636 mV  0.87 mV   0.081%
butterwort_tr_140          31.59 mW  0.775 mV  1.04 mV   0.096%
butterwort_tr_compact      26.04 mW  1.02 mV   1.08 mV   0.100%
butterwort_tr_compact_140  30.89 mW  1.23 mV   1.3 mV    0.120%
=========================  ========  ========  ========  ==========

Nearly all of the 3% budget is left to the chip's grid and bumps.

The pins are grouped by interface on both outlines: the AFE on the west
edge with adc_clk in its middle, the decoder on the east edge with dec_clk
at the FIFO channel, the register ring on the east half of the north edge,
the servo outputs at the west end of the north edge, and the scan ports on
the south edge. The order of the pins along each edge is the same on both,
only their positions differ. Every pin with its layer and position is
listed in Butterwort-TR pins, a table generated from each abstract (``make
doc-tables``). There is one for the 1723.68 x 1156.68 um outline and one
for the 1536.96 x 1031.94 um outline. The standard block's table is
release 1.3's unchanged.


Clocks and port budgets
-----------------------

Each functional clock enters through a clock mux that selects scan_clk when
scan_mode is 1, and has its own tree from that mux. The trees of the two
outlines are built to the same rules but are not alike, so the chip must
take the figures of the outline it places. Each tree reaches these sinks
(project clock report on each routed layout, ``make clock-report``):

==========  ==================  ===============  ========================  ========================
clock       period              SRAM clock pins  sinks, standard           sinks, compact
==========  ==================  ===============  ========================  ========================
adc_clk     8.695 ns (115 MHz)  6                2,567 (82 spare flops)    2,563 (78 spare flops)
            7.142 ns (140 MHz)
dec_clk     10 ns               2                217 (7 spare flops)       216 (6 spare flops)
ring_clk    40 ns               0                414 (9 spare flops)       415 (10 spare flops)
==========  ==================  ===============  ========================  ========================

Insertion delay is measured from the clock port to every sink, SRAM clock
pins and spare flops included, and skew is taken over all sinks of the
domain (same report, build/checks and build/checks_compact):

==========  =======  =============================  =============================
clock       corner   standard, latest / mean, skew  compact, latest / mean, skew
==========  =======  =============================  =============================
adc_clk     slow     1.824 / 1.739 ns, 0.191 ns     1.713 / 1.621 ns, 0.141 ns
adc_clk     typical  1.197 / 1.122 ns, 0.144 ns     1.107 / 1.045 ns, 0.105 ns
adc_clk     fast     0.853 / 0.772 ns, 0.127 ns     0.776 / 0.718 ns, 0.091 ns
dec_clk     slow     1.580 / 1.539 ns, 0.067 ns     1.053 / 1.011 ns, 0.154 ns
dec_clk     typical  1.031 / 1.007 ns, 0.039 ns     0.683 / 0.654 ns, 0.073 ns
dec_clk     fast     0.717 / 0.705 ns, 0.024 ns     0.477 / 0.449 ns, 0.048 ns
ring_clk    slow     1.020 / 1.003 ns, 0.026 ns     1.315 / 1.305 ns, 0.020 ns
ring_clk    typical  0.662 / 0.649 ns, 0.020 ns     0.862 / 0.855 ns, 0.017 ns
ring_clk    fast     0.459 / 0.449 ns, 0.016 ns     0.609 / 0.600 ns, 0.020 ns
==========  =======  =============================  =============================

The trees are the same at both grades, since each outline has one layout.

The specification caps insertion delay on adc_clk and dec_clk at 2.7 ns at
the slow corner, because the AFE and decoder trees are built to that
figure, and skew within a domain at 0.6 ns. Ahead of the standard block the
chip can add up to about 0.88 ns on adc_clk and 1.12 ns on dec_clk to
balance, and ahead of the compact block about 0.99 ns and 1.65 ns. Note
that dec_clk arrives about 0.5 ns earlier in the compact block than in the
standard one at the slow corner. In shift mode scan_clk reaches the port
registers through the clock muxes and the same trees, at 2.055 ns mean at
the slow corner in the standard block and 1.889 ns in the compact one
(sign-off runs of butterwort_tr and butterwort_tr_compact, run release_2_0).

Port budgets are counted from the mean clock arrival at each clock's port
registers. Sign-off finds every functional port register within 0.034 ns
of that mean in the standard block and within 0.035 ns in the compact one,
and 0.139 ns and 0.129 ns for scan_clk in shift mode (same runs). The
budgets are the same for both outlines:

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
budgets, and the worst slack over the functional and shift modes at every
corner is (sign-off runs, run release_2_0):

=========================  ========  ========  ===========  ==========
configuration              outline   adc_clk   setup slack  hold slack
=========================  ========  ========  ===========  ==========
butterwort_tr              standard  8.695 ns  +2.018 ns    +0.115 ns
butterwort_tr_140          standard  7.142 ns  +0.465 ns    +0.115 ns
butterwort_tr_compact      compact   8.695 ns  +1.669 ns    +0.106 ns
butterwort_tr_compact_140  compact   7.142 ns  +0.116 ns    +0.106 ns
=========================  ========  ========  ===========  ==========

The compact block at 140 MHz has the least margin. Its worst path runs
inside the sample ring, from the write pointer to the ring controller's
next read address, and touches no port (``make path-classes``,
build/checks_compact/paths).

Hold is repaired with delay cells, mostly at the SRAM pins, and the hold
cells stay far below the specification's 8% of the standard-cell area.
Each hand-off folder's butterwort_tr_hold_buffers.txt lists them by class
(``make hold-buffers``):

=========================  ==========================  ==========================
class                      standard, cells and area    compact, cells and area
=========================  ==========================  ==========================
macro_pin (SRAM pins)      272, 2,756.1 um2            265, 2,507.5 um2
input_port                 5, 36.3 um2                 12, 94.3 um2
domain_crossing            13, 201.4 um2               25, 263.1 um2
scan_chain                 61, 442.7 um2               32, 232.2 um2
other                      26, 188.7 um2               31, 235.9 um2
total                      377, 3,625.2 um2            365, 3,333.1 um2
share of cell area         0.78%, 0.81% without the    0.72%, 0.75% without the
                           spare cells                 spare cells
=========================  ==========================  ==========================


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
adc_rst_n       servo_lock and servo_defect go low. The FIFO's read side is flushed on dec_clk
                through a two-flop synchronizer, so dec_valid falls at the third dec_clk edge
                after adc_rst_n falls (the fourth if the first stage goes metastable), and a
                word taken at those edges is from before the reset. From then dec_valid stays
                low until the first new word, and no older word comes out. Ring packets
                addressed to the datapath's units are answered "in reset" until the units
                leave reset. Configuration returns to its defaults.
dec_rst_n       dec_valid goes low at once. The write side drops the words packed during the
                flush and counts them; the loop keeps running, and servo_lock stays as it was.
ring_rst_n      ring_out_valid goes low. Configuration and the datapath are unchanged. A
                transaction already handed to a unit is completed once, one not yet handed over
                is dropped.
==============  ==============================================================================


Test
----

Every flop is a scan flop, on eight chains from scan_in[n] to scan_out[n]
with 398 or 399 flops each. The standard block has 3,190 scan flops, its
98 spare flops included, and the compact block 3,186 with its 94. No spare
flop is at a chain's head or tail. Butterwort-TR scan chains, generated
for each outline from its layout's stitch report (``make doc-tables``),
lists each chain's length and the clock domains it crosses in order. The
domains are the same on both outlines. scan_en has its own buffer tree and
is also the test enable of the clock gates.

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
(constraints/capture.sdc, analysis only) at every corner on both layouts,
with the parasitics of the sign-off runs of run release_2_0 (``make
path-classes``, build/checks/paths and build/checks_compact/paths). On the
worst path of each crossing the capture tree runs later than the launch
tree by up to 0.16 ns at the fast corner and 0.34 ns at the slow corner.
The worst crossings are:

==============================================  =================================  =================================
crossing in capture, hold slack                 standard, fast / typical / slow    compact, fast / typical / slow
==============================================  =================================  =================================
ring port to station (adc to ring)              +0.146 / +0.271 / +0.498 ns        +0.132 / +0.243 / +0.448 ns
FIFO read side to write side (dec to adc)       +0.168 / +0.277 / +0.463 ns        +0.178 / +0.287 / +0.480 ns
FIFO write side to read side (adc to dec)       +0.187 / +0.318 / +0.570 ns        +0.189 / +0.319 / +0.568 ns
station to ring port or register (ring to adc)  +0.175 / +0.311 / +0.533 ns        not listed (below) /
                                                                                   +0.337 / +0.568 ns
==============================================  =================================  =================================

On the compact block at the fast corner no ring-to-adc crossing is among
the 2,000 worst capture endpoints that the analysis lists, so its worst
slack there is not given.

No capture path misses hold at any corner on either outline, so ATPG need
not mask the crossings for hold, and a single scan_clk pulse at the 40 ns
period serves for capture. The crossings' hold exceptions name the
functional clocks only, so hold repair also sees these paths. Before that
change the FIFO pointers had only +0.033 ns at the fast corner (run
signoff_outline_goal). A layout change must have the capture timing run
again (``make path-classes``). Capture does not depend on adc_clk's
period, since it runs on scan_clk alone.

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
* The spare flops capture their tied D (0) and shift like every other
  flop. A later metal fix that uses one changes what it captures, so the
  patterns must be generated again for such a chip.


Spare cells and metal-only fixes
--------------------------------

Both layouts carry clusters of spare cells over the standard-cell area
(design specification, Spare cells and Compact outline), each named
``spare_<cluster>_<role>``, such as spare_r2c4_nand2 or
spare_r4c5_flop_dec3. Spare gates have their inputs on tie-low nets and
their outputs open, and the spare flops are clocked by a leaf of their
domain's tree, reset by their domain's synchronized reset, tied at D and
stitched into the scan chains. ``make spare-report`` lists every spare by
cluster and checks these connections on the routed layout. It passed on
both (build/checks/spares.txt and build/checks_compact/spares.txt):

====================================  ==============  ==============
spare cells                           standard        compact
====================================  ==============  ==============
clusters                              39              37
cells                                 1,019           965
flops (adc_clk, dec_clk, ring_clk)    98 (82, 7, 9)   94 (78, 6, 10)
area                                  14,823.6 um2    14,083.4 um2
share of the standard-cell area       3.20%           3.06%
farthest site from a cluster          193.140 um      185.190 um
====================================  ==============  ==============

A metal-only fix rewires spare gates and the D and Q of spare flops in
Metal1 to Metal5 and adds no cell, so it applies only to chips built on the
layout whose base layers it was made against. Each layout's base layers are
recorded in a digest of every placed component of the routed layout with
its master, place and orientation, fill included, written by ``make
base-layers``. ``make base-layers-check`` compares a routed layout with the
digest and names the first component that differs, so a fix can show that
it starts from its layout and keeps its base layers. Both layouts of
release 2.0 match their digests (``make base-layers-check``, with its fault
case, on both outlines):

==============================  ================================  ==========  ================================================================
base layers                     digest                            components  sha256
==============================  ================================  ==========  ================================================================
release 2.0, standard           doc/base_layers.txt               103,406     913aaf210ba9753bd04744cb2d1b84a3db11042cc0eb72f80d636439625b6717
release 2.0, compact            doc/base_layers_compact.txt       71,416      0b6f1613254f2302b67ec43a40d9484c6f167ad20376bec1c814746ab3a7c86e
release 1.3, used by 1.4        doc/base_layers.txt at 275a65a    104,042     5841f13cd7809fcf320a1589db8665a292779434a12ff8b95390dbf6e4b3ee7c
==============================  ================================  ==========  ================================================================

The standard block keeps release 1.3's outline but not its base layers. A
fix made for release 2.0's standard block therefore can't go on a chip
built on release 1.3's base layers, and release 1.4's fix can't go on a
release 2.0 chip. A fix for one of release 2.0's outlines applies to that
outline only.


Blocks of release 2.6
---------------------

Release 2.6 lays all three blocks out again from the RTL with the mark
lengths. Each keeps release 2.5's abstract outline, pins, supply stripes,
macro places and spare grid, so the pin tables and the placement on the
chip carry over. The base layers are new (doc/base_layers.txt,
doc/base_layers_compact.txt and doc/base_layers_twomacro.txt), and the
netlists, timing models and parasitics replace every earlier view. The
scan chains stay eight, with 414 to 416 flops each, and the test sequence
is unchanged. The figures below are those of run release_2_6 (run record
release_2_6), from sign-off and from ``make clock-report`` at the slow
corner:

=========  =========================  =========  ====================  ===========  ==========
block      configuration              power      worst static IR drop  setup slack  hold slack
=========  =========================  =========  ====================  ===========  ==========
standard   butterwort_tr              22.600 mW  0.091%                +2.138 ns    +0.121 ns
           butterwort_tr_140          26.735 mW  0.110%                +0.585 ns    +0.121 ns
compact    butterwort_tr_compact      26.656 mW  0.089%                +1.985 ns    +0.107 ns
           butterwort_tr_compact_140  31.652 mW  0.106%                +0.432 ns    +0.107 ns
two-macro  butterwort_tr_twomacro     25.691 mW  0.075%                +1.280 ns    +0.106 ns
=========  =========================  =========  ====================  ===========  ==========

=========  =====================  ============  =====================  ============  =============
block      adc_clk latest / mean  adc_clk skew  dec_clk latest / mean  dec_clk skew  ring_clk skew
=========  =====================  ============  =====================  ============  =============
standard   1.736 / 1.668 ns       0.170 ns      1.056 / 1.024 ns       0.064 ns      0.026 ns
compact    1.704 / 1.629 ns       0.130 ns      1.105 / 1.041 ns       0.104 ns      0.031 ns
two-macro  1.538 / 1.490 ns       0.106 ns      1.085 / 1.073 ns       0.139 ns      0.016 ns
=========  =====================  ============  =====================  ============  =============

A chip that balanced its clocks against release 2.5's blocks must balance
them again: on the mean, adc_clk arrives about 0.17 and 0.02 ns earlier on
the standard and compact blocks and about 0.05 ns later on the two-macro
block. The
standard block's power at 115 MHz, 22.600 mW, leaves 0.00008 mW of its
22.6 mW goal. The section below describes release 2.5's blocks.

Blocks of release 2.5
---------------------

Release 2.5 lays all three blocks out again from the RTL with the frame
rules. Each keeps release 2.4's abstract outline, pins, supply stripes,
macro places and spare grid, so the pin tables and the placement on the
chip carry over. The base layers are new (doc/base_layers.txt,
doc/base_layers_compact.txt and doc/base_layers_twomacro.txt), and the
netlists, timing models and parasitics replace every earlier view. The
scan chains stay eight, with 412 to 415 flops each, and the test sequence
is unchanged. The figures below are those of run release_2_5 (run record
release_2_5), from sign-off and from ``make clock-report`` at the slow
corner:

=========  =========================  =========  ====================  ===========  ==========
block      configuration              power      worst static IR drop  setup slack  hold slack
=========  =========================  =========  ====================  ===========  ==========
standard   butterwort_tr              22.406 mW  0.061%                +2.205 ns    +0.116 ns
           butterwort_tr_140          26.501 mW  0.073%                +0.652 ns    +0.116 ns
compact    butterwort_tr_compact      26.583 mW  0.150%                +2.051 ns    +0.108 ns
           butterwort_tr_compact_140  31.566 mW  0.181%                +0.498 ns    +0.108 ns
two-macro  butterwort_tr_twomacro     25.666 mW  0.081%                +1.384 ns    +0.103 ns
=========  =========================  =========  ====================  ===========  ==========

=========  =====================  ============  =====================  ============  =============
block      adc_clk latest / mean  adc_clk skew  dec_clk latest / mean  dec_clk skew  ring_clk skew
=========  =====================  ============  =====================  ============  =============
standard   1.901 / 1.841 ns       0.149 ns      1.027 / 0.989 ns       0.081 ns      0.048 ns
compact    1.697 / 1.651 ns       0.144 ns      1.150 / 1.130 ns       0.173 ns      0.028 ns
two-macro  1.526 / 1.445 ns       0.138 ns      1.002 / 0.972 ns       0.078 ns      0.038 ns
=========  =====================  ============  =====================  ============  =============

A chip that balanced its clocks against release 2.4's blocks must balance
them again: adc_clk arrives 0.24 ns later on the standard block, and on the
compact and two-macro blocks adc_clk arrives about 0.07 and 0.04 ns
earlier. The section below describes release 2.4's blocks.

Blocks of release 2.4
---------------------

Release 2.4 lays all three blocks out again from the mended RTL. Each
keeps release 2.3's abstract outline, pins, supply stripes, macro places
and spare grid, so the pin tables and the placement on the chip carry
over. The base layers are new (doc/base_layers.txt,
doc/base_layers_compact.txt and doc/base_layers_twomacro.txt), and the
netlists, timing models and parasitics replace every earlier view. The
scan chains stay eight, with 410 to 412 flops each, and the test sequence
is unchanged. The figures below are those of run release_2_4 (run record
release_2_4), from sign-off and from ``make clock-report`` at the slow
corner:

=========  =========================  =========  ====================  ===========  ==========
block      configuration              power      worst static IR drop  setup slack  hold slack
=========  =========================  =========  ====================  ===========  ==========
standard   butterwort_tr              22.256 mW  0.072%                +2.191 ns    +0.108 ns
           butterwort_tr_140          26.322 mW  0.087%                +0.638 ns    +0.108 ns
compact    butterwort_tr_compact      26.134 mW  0.088%                +2.129 ns    +0.122 ns
           butterwort_tr_compact_140  31.025 mW  0.105%                +0.576 ns    +0.122 ns
two-macro  butterwort_tr_twomacro     25.560 mW  0.086%                +1.218 ns    +0.110 ns
=========  =========================  =========  ====================  ===========  ==========

=========  =====================  ============  =====================  ============  =============
block      adc_clk latest / mean  adc_clk skew  dec_clk latest / mean  dec_clk skew  ring_clk skew
=========  =====================  ============  =====================  ============  =============
standard   1.662 / 1.614 ns       0.188 ns      1.055 / 1.026 ns       0.070 ns      0.027 ns
compact    1.771 / 1.713 ns       0.183 ns      1.191 / 1.173 ns       0.102 ns      0.023 ns
two-macro  1.562 / 1.513 ns       0.099 ns      1.073 / 1.055 ns       0.153 ns      0.017 ns
=========  =====================  ============  =====================  ============  =============

A chip that balanced its clocks against release 2.3's blocks must balance
them again: adc_clk arrives 0.07 ns earlier on the standard block and
dec_clk within 0.02 ns of release 2.3's, and on the compact and two-macro
blocks each changes by up to 0.2 ns against release 2.1's. The sections
below that name release 2.3 or earlier describe those releases.

Standard block of release 2.3
-----------------------------

Release 2.3 lays the standard block out again from the same RTL for less
power on the workload. Its abstract, pins, outline, supply stripes, macro
places and spare grid are release 2.0's, so the pin table and the
placement on the chip carry over. Its base layers are new (digest in
doc/base_layers.txt), and its netlist, timing models and parasitics
replace release 2.0's standard views. The changes inside the block are
sized clock trees and 95 clock gates inferred at synthesis over 629 flops,
each with its test enable on scan_en, so scan shift, the scan chains
(eight, 398 or 399 flops each) and the test sequence are unchanged. The
compact and two-macro blocks are not affected. Release 2.2's standard
block, with 32 of those gates, is superseded.

The figures below are those of run release_2_3 (run record release_2_3),
from sign-off and from the project's own checks on that layout. Every other
figure of the standard block in these notes is release 2.0's.

=========================  =========  ====================
configuration              power      worst static IR drop
=========================  =========  ====================
butterwort_tr              22.125 mW  0.062%
butterwort_tr_140          26.161 mW  0.075%
=========================  =========  ====================

Insertion delay and skew over all sinks of each domain (``make
clock-report``):

==========  =======  ===================  =========  =====================
clock       corner   latest / mean        skew       sinks
==========  =======  ===================  =========  =====================
adc_clk     slow     1.727 / 1.650 ns     0.157 ns   2,567 (82 spare flops)
adc_clk     typical  1.113 / 1.058 ns     0.101 ns
adc_clk     fast     0.769 / 0.721 ns     0.084 ns
dec_clk     slow     1.069 / 1.029 ns     0.084 ns   217 (7 spare flops)
dec_clk     typical  0.701 / 0.661 ns     0.078 ns
dec_clk     fast     0.490 / 0.450 ns     0.074 ns
ring_clk    slow     1.029 / 1.013 ns     0.034 ns   414 (9 spare flops)
ring_clk    typical  0.660 / 0.649 ns     0.025 ns
ring_clk    fast     0.448 / 0.440 ns     0.020 ns
==========  =======  ===================  =========  =====================

dec_clk arrives about 0.5 ns earlier than in release 2.0's standard block
at the slow corner (1.07 against 1.58 ns), as in release 2.2, so a chip
that balanced its decoder clock against release 2.0 must balance it
again: ahead of this block it can add up to about 0.97 ns on adc_clk and
1.63 ns on dec_clk. In shift mode scan_clk reaches the port registers at
1.959 ns mean at the slow corner, every port register within 0.055 ns of
that mean, and every functional port register within 0.033 ns of its
clock's mean (sign-off's port skew).

=========================  ========  ===========  ===========
configuration              adc_clk   setup slack  hold slack
=========================  ========  ===========  ===========
butterwort_tr              8.695 ns  +2.128 ns    +0.092 ns
butterwort_tr_140          7.142 ns  +0.575 ns    +0.092 ns
=========================  ========  ===========  ===========

At 140 MHz the worst setup path runs from the timing error detector into
the asymmetry compensator's offset register, as in release 2.0, and
touches no port. The worst hold slack is in shift mode at the fast corner;
in functional mode it is +0.134 ns. The hold cells are 555 (1.24% of the
standard-cell area): 361 at SRAM pins, 8 at input ports, 41 at domain
crossings, 65 on scan chains and 80 elsewhere (make hold-buffers).

Clock gates and reset
~~~~~~~~~~~~~~~~~~~~~

Of the 95 inferred gates, 93 are shut while their domain is in reset,
because their enables come from flops that reset to 0, and so are two of
the RTL's seven gates, the FIFO read side's spare word and the packer's
word (design specification, Clock gates at synthesis, lists them by
group). Every flop behind them has its own domain's asynchronous reset,
which the library gives as a level, so in silicon each is cleared in reset
whether its clock runs or not.

A two-state simulation of the netlist can miss that. The kit's flop models
clear on the falling edge of RESET_B, and a reset synchronizer whose second
flop starts at 0 never moves when its reset port falls, so no RESET_B in
its domain sees an edge. The flops behind the gates that are shut in reset
then keep their start values in the simulation, although silicon clears
them. A testbench that simulates the netlist in two states must therefore
hold each reset port inactive for at least two rising edges of its own
running clock, so that its synchronizer's output is high, and only then
assert it. A reset port that falls at time zero, or before its clock's
first edges, is not enough. The alternative is cell models that clear on
the level of RESET_B. Four-state simulation is not affected, since the
synchronizer's X to 0 is an edge there.


Two-macro block (release 2.1)
-----------------------------

Release 2.1 adds a third block for chips that want fewer and larger
macros: the sample ring in one RM_IHPSG13_1P_1024x64_c2_bm_bist and the bit
FIFO in one RM_IHPSG13_2P_1024x32_c2_bm_bist, two macros in place of six
(design specification, Two-macro derivative). Its ports, registers,
function and port budgets are those of the six-macro blocks, edge for edge
at the ports, and so are its resets, scan procedure and the ATPG rules of
Test above, with two SRAMs in place of six. It is signed off at 115 MHz
only, as butterwort_tr_twomacro: its ring macro's slow read, 7.27 to
7.58 ns over its Liberty table and 7.63 to 7.96 ns with OCV, does not fit a
7.142 ns cycle (design review D1), so a chip that needs 140 MHz takes a
six-macro block. Its figures are those of run release_2_1 unless a line
names another. On a checkout of release 2.1's commit, every make target
named in these notes takes ``LAYOUT=twomacro`` for this block, which
synthesizes it from design_twomacro.json and writes build/flow_twomacro,
build/views_twomacro and build/checks_twomacro. The views are those of the
Views table above, less the 140 MHz constraints, under the same names.

The held-row record's valid flop (u_ring.held_valid_q) is the one flop that
is not scanned: it is cleared while scan_en is high, so the first ring
read after a shift always reads the macro.

Outline and macros
~~~~~~~~~~~~~~~~~~

==========================  ====================================================
figure                      two-macro block (abstract, build/views_twomacro)
==========================  ====================================================
die                         1656.48 x 1111.32 um, 1,840,880 um2 (goal 1,900,000)
core                        1633.44 x 1088.64 um (1.5:1)
signal pins                 112: west 19, north 38, east 36, south 19
signal pin layers           Metal3 west and east, Metal2 north and south
supply pins                 VDD 22 and VSS 21 full-height TopMetal1 stripes,
                            75.6 um apart
obstructions                Metal1 to TopMetal1 over the whole die
settings                    flow/outlines/twomacro.tcl
==========================  ====================================================

The interfaces are on the same edges and in the same order along each
edge as on the six-macro blocks; Butterwort-TR pins for the 1656.48 x
1111.32 um outline (doc/pins_twomacro.rst, ``make doc-tables
LAYOUT=twomacro``) gives every pin's place.

======================  ================================  ==================  ===========  ===============================
instance                master                            lower left (um,     orientation  pin edge faces
                                                          die)
======================  ================================  ==================  ===========  ===============================
u_ring.u_bank.u_sram    RM_IHPSG13_1P_1024x64_c2_bm_bist  155.52, 759.78      R0 (N)       south: ring write holding, read
                        (784.48 x 336.46 um)                                               capture, Farrow filter
u_fifo.u_bank.u_sram    RM_IHPSG13_2P_1024x32_c2_bm_bist  959.04, 11.34       MX (FS)      north: packer, FIFO sides,
                        (685.49 x 385.37 um)                                               decoder pins
======================  ================================  ==================  ===========  ===============================

Both macros are flipped, never turned, and stand east of the 144 um
equalizer strip along the west edge. The ring macro's A port and the
FIFO's A port (write) are on adc_clk; the FIFO's B port (read) is on
dec_clk. The FIFO read from the B port into its capture register closes in
one dec_clk cycle with +1.620 ns at the slow corner, so dec_word, dec_valid
and dec_ready behave as on the six-macro blocks (interface specification,
Decoder).

Supplies, clocks and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop at the slow corner on the DVD 8x workload (sign-off run of
butterwort_tr_twomacro, run release_2_1):

=========================  ========  ========  ========  ==========
configuration              power     VDD       VSS       worst rail
=========================  ========  ========  ========  ==========
butterwort_tr_twomacro     25.14 mW  0.815 mV  0.828 mV  0.077%
=========================  ========  ========  ========  ==========

Of the power, 3.42 mW is in the two macros, against 3.09 mW in the six
macros of the standard block at 115 MHz (design specification, Power
estimate).

Clock trees (project clock report, ``make clock-report LAYOUT=twomacro``,
build/checks_twomacro). The FIFO's two ports make the SRAM clock pins two
on adc_clk and one on dec_clk:

==========  ==================  ===============  =======================
clock       period              SRAM clock pins  sinks
==========  ==================  ===============  =======================
adc_clk     8.695 ns (115 MHz)  2                2,603 (80 spare flops)
dec_clk     10 ns               1                178 (3 spare flops)
ring_clk    40 ns               0                417 (12 spare flops)
==========  ==================  ===============  =======================

==========  =======  =============================
clock       corner   latest / mean, skew
==========  =======  =============================
adc_clk     slow     1.528 / 1.458 ns, 0.134 ns
adc_clk     typical  0.989 / 0.941 ns, 0.089 ns
adc_clk     fast     0.676 / 0.647 ns, 0.055 ns
dec_clk     slow     1.116 / 1.106 ns, 0.080 ns
dec_clk     typical  0.718 / 0.707 ns, 0.056 ns
dec_clk     fast     0.488 / 0.482 ns, 0.033 ns
ring_clk    slow     1.177 / 1.163 ns, 0.024 ns
ring_clk    typical  0.764 / 0.754 ns, 0.018 ns
ring_clk    fast     0.527 / 0.520 ns, 0.015 ns
==========  =======  =============================

Ahead of this block the chip can add up to about 1.17 ns on adc_clk and
1.58 ns on dec_clk within the 2.7 ns cap. Both arrive earlier than in the
standard block at the slow corner, adc_clk by about 0.3 ns and dec_clk by
about 0.46 ns. In shift mode scan_clk reaches the port
registers at 1.752 ns mean at the slow corner, and sign-off finds every
port register within 0.030 ns of its clock's mean in both modes (sign-off
run of butterwort_tr_twomacro, run release_2_1).

The worst slack over the functional and shift modes at every corner, with
the port budgets above (sign-off run, run release_2_1):

=========================  ========  ===========  ==========
configuration              adc_clk   setup slack  hold slack
=========================  ========  ===========  ==========
butterwort_tr_twomacro     8.695 ns  +1.344 ns      +0.108 ns
=========================  ========  ===========  ==========

Hold cells by class (build/views_twomacro/butterwort_tr_hold_buffers.txt):

=========================  ==========================
class                      cells and area
=========================  ==========================
macro_pin (SRAM pins)      287, 3,538.1 um2
input_port                 13, 94.3 um2
domain_crossing            39, 283.0 um2
scan_chain                 21, 152.4 um2
other                      22, 161.5 um2
total                      382, 4,229.4 um2
share of cell area         0.94%, 0.97% without the spare cells
=========================  ==========================

Test
~~~~

The block has 3,194 scan flops on eight chains of 399 or 400 flops, its
95 spare flops among them, none at a chain's head or tail (Butterwort-TR
scan chains of the 1656.48 x 1111.32 um outline,
doc/scan_chains_twomacro.rst). The chains cross the clock domains in the
same order as on the six-macro blocks. ATPG masks the registers that
capture the two SRAMs' read data (the sample ring's read capture and the
FIFO's capture register), as under Test above. Capture
timing (``make path-classes LAYOUT=twomacro``, build/checks_twomacro/paths)
gives these worst crossings:

==============================================  =================================
crossing in capture, hold slack                 fast / typical / slow
==============================================  =================================
ring port to station (adc to ring)              +0.176 / +0.303 / +0.535 ns
FIFO read side to write side (dec to adc)       +0.177 / +0.311 / +0.546 ns
FIFO write side to read side (adc to dec)       +0.173 / +0.294 / +0.493 ns
station to ring port or register (ring to adc)  +0.163 / +0.278 / +0.483 ns
==============================================  =================================

No capture path misses hold at any corner, so a single scan_clk pulse at
the 40 ns period serves for capture on this block as well.

Spare cells and base layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells follow the rules of Spare cells and metal-only fixes
above, on a grid of 270 x 190 um from (135, 20) um (design specification,
Two-macro layout). The spare report passed (build/checks_twomacro/spares.txt):

====================================  ==============================
spare cells                           two-macro block
====================================  ==============================
clusters                              38
cells                                 985
flops (adc_clk, dec_clk, ring_clk)    95 (80, 3, 12)
area                                  14,292.0 um2
share of the standard-cell area       3.17%
farthest site from a cluster          170.070 um
====================================  ==============================

Its base layers have a digest of their own, which the rebuild of run
release_2_1 matched (``make base-layers-check LAYOUT=twomacro``):

==============================  ================================  ==========  ================================================================
base layers                     digest                            components  sha256
==============================  ================================  ==========  ================================================================
release 2.1, two-macro          doc/base_layers_twomacro.txt      99,908      1531a33356c862c5ae459496e718d2533661e424c36a84fa0857b3805891f4e3
==============================  ================================  ==========  ================================================================

A metal-only fix made for one of the three blocks applies to that block
alone.


Release 1.3 and 1.4, for chips on release 1.3's base layers
-----------------------------------------------------------

This section is kept for chips already built on release 1.3's base layers.
Such a chip takes metal fixes from release 1.4's commit, 275a65a. Release
1.4's patch and layout stage have left the head, so every make target named
in this section is run on a checkout of that commit.

Release 1.4 adds the servo lock qualifier described at the top of these
notes to release 1.3's layout, and applies only to chips built on release
1.3's base layers. The fix is wired from spare cells of
clusters r3c3 and r5c0 in Metal1 to Metal5 and their vias. Every placed
component, fill included, is that of release 1.3 (its digest, checked on
the ECO layout by ``make eco-checks`` on a checkout of 275a65a), and no
cell was added, removed, moved or resized. These masks change between
release 1.3's GDS and release 1.4's, as the mask list finds them (``make
eco-layout-checks`` on a checkout of 275a65a, build/eco/checks/mask_list.txt):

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
and every pin and text layer are the same (run release_1_4). Release 1.4's
hand-off views (``make eco-handoff`` on a checkout of 275a65a, written to
build/eco/views) replace release 1.3's for chips that take the fix. Its
abstract and its constraints per mode are identical to release 1.3's, and
its timing models differ from them by at most 1.6 ps in any arc at any
corner, so a chip timed with release 1.3's views needs no new budget. The
1,008 spare cells that the fix did not use stay as they were for a later
fix, r3c2 and r3c0 with the same cells as r3c3 had (spare report of the ECO
layout, build/eco/checks/spares_eco.txt at 275a65a). Release 1.3's views
stay valid for chips built without the fix.

Release 1.3's pins are those of release 2.0's standard block. Its scan
chains (3,188 flops, the 97 spare flops among them) are listed in the
scan chain table of its own commit. The figures of release 1.3's layout,
which hold for release 1.4 as well, are those of run release_1_3:

==========================================  ================================================
figure, release 1.3 and 1.4                 value
==========================================  ================================================
adc_clk insertion delay, latest / mean      1.86 / 1.77 ns slow, 1.22 / 1.15 ns typical,
                                            0.86 / 0.80 ns fast
dec_clk insertion delay, latest / mean      1.58 / 1.53 ns slow, 1.04 / 1.00 ns typical,
                                            0.72 / 0.70 ns fast
ring_clk insertion delay, latest / mean     1.05 / 1.05 ns slow, 0.69 / 0.68 ns typical,
                                            0.47 / 0.47 ns fast
skew within a domain                        at most 0.14 ns (adc_clk, slow)
port registers about their mean             0.04 ns, 0.11 ns for scan_clk in shift mode
scan_clk at the port registers, shift       2.09 ns mean, slow
static IR drop, VDD and VSS, slow           0.63 and 0.80 mV at 115 MHz (26.0 mW), 0.75
                                            and 0.95 mV at 140 MHz (30.9 mW)
capture hold, worst crossing                +0.166 ns fast (ring port to station), +0.267
                                            ns typical and +0.421 ns slow (FIFO read side
                                            to write side)
spare cells                                 1,018 in 39 clusters, 97 flops, every site
                                            within 193.1 um of a cluster
==========================================  ================================================
