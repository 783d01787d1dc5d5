Compact outline: arrangement trials
===================================

The compact outline must fit the block into at most 1,600,000 um2 with every target of the
standard outline still met at both grades. Starting utilization rises from 54% to about 68%, so
the macro arrangement decides whether the corridor logic can still be wired. We tried two
arrangements at placement and global route, chose one from the figures below, and then revised it
three times from its congestion map before the full flow. The derivations are in the design
specification (Compact outline).

Every trial runs the flow to detailed placement on the folded RTL's netlist (placed scan netlist,
clock gates in, constraints of the 140 MHz grade with OCV and uncertainty, ideal clocks), then
``make trial-route LAYOUT=<outline>``: a global route of the placed database with the flow's
layer adjustments, which reports overflow by layer, at named spots and as a picture, the total
wire length and slack on the global routes. Trial figures were made on commit d316c4b
(``compact_rows``, ``compact_column``, ``compact`` and ``standard`` settings). The three
revisions between the first column trial and the chosen one were run from the column's settings
with the one change named, and were not committed.

Arrangements
------------

**Rows (1.87:1).** The standard's rows, lower: die 1719.84 x 929.88 um, ring banks 0 and 1 against
the north edge and 2 and 3 against the south edge with their pins facing the corridor, the FIFO
stacked at the east edge. The corridor between the ring rows is 522.66 um, less than the FIFO
stack with its channel (540.07 um), so the FIFO banks overlap the ring rows' height and close the
corridor's windows into the north-east pocket (stations, status) and the south-east pocket
(slicer, packer). We took the equalizer strip down to 48 um to widen the gap beside ring bank 1
from the standard's 56.7 um to 89.3 um.

**Column (1.5:1).** Die 1536.96 x 1031.94 um. At 1,514 um of core width the ring banks and the
FIFO cannot share a row, so the ring banks stand in a column with their pins facing two channels
that hold the capture registers, and the FIFO is stacked at the east edge. First trial: equalizer
strip 96 um, pin channels 99.72 um, 43.02 um between the pairs.

.. image:: ../doc/images/trial_compact_rows_congestion.png
   :alt: Trial global route of the rows arrangement, gcells by highest use of Metal2 to Metal5

.. image:: ../doc/images/trial_compact_column_congestion.png
   :alt: Trial global route of the first column arrangement

Results
-------

============================  ================  ================  ================
figure                        standard          rows              column, first
============================  ================  ================  ================
die (um2), aspect             1,993,746, 1.50   1,599,245, 1.87   1,586,051, 1.50
utilization, placed scan      54.12%            67.70%            68.28%
netlist
adc_clk worst slack, placed   -0.419 ns         -2.014 ns         -2.257 ns
adc_clk worst slack, global   +0.008 ns         -1.855 ns         -1.117 ns
route
overflow (Metal2/3/4/5)       0                 386 (340/3/43/0)  18 (1/12/0/5)
overflow at the spots         none              north-east        ring gap 17
                                                pocket's mouth    (Metal3 12,
                                                65, ring pins     Metal5 5),
                                                north 4, FIFO     corridor 3
                                                channel 10
tightest gcell                82%               107%              96%
wire length (global route)    1,961,105 um      1,788,623 um      1,816,488 um
============================  ================  ================  ================

The rows overflowed where the review expected it: the north-east pocket's mouth beside ring bank
1 took 65 of the 386 tracks (Metal2 in 24 gcells, Metal4 in 17), and the tightest gcell
(936.0, 720.0 um) sits right there at 107%. The FIFO channel and the north ring pins overflowed
as well. The south-east mouth stayed under capacity. The column overflowed by 18 tracks only,
at the back-to-back gap between the ring pairs and in the corridor, and its global-route slack
was 0.7 ns better. Its wire length is 1.6% longer. We chose the column for its routing: it was the
only arrangement that could be taken to detailed routing without overflow, and it keeps the
standard's 1.5:1 aspect. Slack before the tree is not what decides here, since the tree's repair
took every trial above zero (below).

Use of each signal layer at the spots, by the gcells of the database after the trial global route
(capacity after the layer adjustments, usage with the pins' and stripes' blockages), with the
overflowing tracks in parentheses. The read-bus pins are the 24 um in front of each ring pair's
pin edge on the rows and the standard outline, and the whole pin channel on the column; the pocket
mouths are the gaps between ring bank 1 (or 3) and the FIFO, north and south of it.

==============  ===============  ========  ========  ========  =======
arrangement     spot             Metal2    Metal3    Metal4    Metal5
==============  ===============  ========  ========  ========  =======
standard        ring pins north  74%       73%       45%       46%
standard        ring pins south  65%       74%       31%       53%
standard        mouth north      72%       65%       46%       37%
standard        mouth south      74%       67%       46%       37%
standard        fifo channel     73%       73%       38%       47%
rows            ring pins north  74% (2)   64% (1)   48% (1)   43%
rows            ring pins south  65%       76%       31%       59%
rows            mouth north      83% (43)  76% (2)   66% (20)  50%
rows            mouth south      77%       73%       52%       42%
rows            fifo channel     74% (10)  76%       41%       57%
column, first   ring pins north  73%       72%       40%       55%
column, first   ring pins south  73%       72%       42%       54%
column, first   ring gap         74%       86% (12)  44%       70% (5)
column, first   corridor         76%       69% (3)   51%       40%
column, first   fifo channel     74%       75%       40%       54%
column, chosen  ring pins north  74%       76%       42%       61%
column, chosen  ring pins south  71%       69%       39%       54%
column, chosen  ring gap         74%       79%       42%       64%
column, chosen  corridor         78% (2)   69%       56%       43%
column, chosen  fifo channel     73%       74%       38%       53%
==============  ===============  ========  ========  ========  =======

Both were also run through the whole flow, to see whether the placed slack would close:

===============================  =====================  ==========================
full flow at 7.142 ns            rows                   column, first (r3c3 moved)
===============================  =====================  ==========================
global route after the tree      344 overflow           17 overflow
detailed route                   0 violations           0 violations
adc_clk worst slack, finish      +0.422 ns              +0.358 ns
===============================  =====================  ==========================

The router cleared the rows' overflow in detailed routing, but we do not start detailed routing
over hundreds of overflowing tracks, and a fix later in Metal1 to Metal5 would find no room at the
pocket mouth.

Revisions of the column
-----------------------

The first column's congestion map showed the equalizer's wires crowding the west end of the gap
between the ring pairs, and every trial's slack before the tree moved by more than a nanosecond
with small changes of the geometry, as timing-driven placement settled the loop and the
asymmetry compensator in different places.

==============================  =========  =========  ===========  ======================
revision                        placed     global     overflow     full flow
                                slack      route      (global      (route-stage overflow,
                                           slack      route)       finish slack)
==============================  =========  =========  ===========  ======================
first (strip 96, gap 43)        -2.257     -1.117     18           17, +0.358
gap 58 um, pin channels 92.16   -0.213     -0.165     149          171, +0.508
strip 144 um                    -3.260     -2.340     31           32, +0.362
blockage at FIFO 0's west       -2.037     -1.023     2            1, +0.191
corner, r2c1 moved (chosen)
==============================  =========  =========  ===========  ======================

Widening the gap alone moved the equalizer into the strip's middle, where the AFE pins enter, and
its wires overflowed the gap's west end (149). Widening the strip to 144 um spread the equalizer
and brought the overflow to 31, most of it at the corner west of FIFO bank 0, where the
corridor's wires turn into the north-east pocket and round the FIFO's west end into its channel.
A partial blockage there (cells may fill 40% of 88 x 190 um during global placement) and the
spare cluster r2c1 moved 40 um west, off gcells that the router had filled beside ring bank 2,
left 2 overflowing tracks at the trial and 1 after the tree.

.. image:: ../doc/images/trial_compact_congestion.png
   :alt: Trial global route of the chosen column arrangement

Spare grid
----------

The standard's spare grid (270 x 215 um from 101.25, 26.88 um) left a site 253 um from a cluster
on the first column, and 201.7 um on the rows. The grid is kept staggered with the standard's
270 um point pitch, and its row pitch and origin were taken from a scan of 81 grids per
arrangement through the spare stage, which reports the farthest site and the cluster count: the
column takes rows 190 um apart from (135, 20) um, which on the chosen layout leaves 37 clusters,
3.06% of the cell area, with the farthest site at 185 um. The grids with fewer clusters came within
3 um of the 200 um reach.

The spare stage's routing check after global route stopped the first column's full flow on
cluster r3c3 (Metal2 used up in 9 of its 16 gcells, beside FIFO bank 0). Moving it 100 um west
broke the reach (215.3 um); (-50, +40) um kept both.

Found on the way
----------------

* The spare report stopped with a Python error on the compact layout: of the muxes after a reset
  synchronizer, one reached no reset pin, and the report compared None with a name. It now keeps
  the mux that reaches the most reset pins and takes none with zero. The standard's report is
  unchanged.
* A partial blockage that stayed in the database through legalization made the detailed placer
  reject the placement (DPL-0033). The blockages now steer global placement only and are removed
  before the spare stage.
* The spare report printed the spare area's share but never judged it. It now fails outside 2.5
  to 3.5% of the standard-cell area, and is seen to fail on a layout without every other cluster
  (1.52% on the compact, 1.58% on the standard).
