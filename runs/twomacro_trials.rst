Two-macro layout: arrangement trials
====================================

The two-macro layout holds the sample ring in one 1024x64 macro (784.48 x 336.46 um, 350 signal pins
along its south edge) and the bit FIFO in one two-port 1024x32 macro (685.49 x 385.37 um, 380 signal
pins along its south edge). The outline rule is the standard's, 1.5:1 at 53% starting utilization, so
the core and die follow from the netlist, and the arrangement of the two macros decides how the
corridor logic is wired. We tried two arrangements at placement and global route and chose one from
the figures below. The derivations are in the design specification (Two-macro layout).

Both trials run the flow to detailed placement on the two-macro netlist (placed scan netlist with
spares, clock gates in, the implementation constraints at 8.695 ns with OCV and uncertainty, ideal
clocks), then ``make trial-route``: a global route of the placed database with the flow's layer
adjustments, which reports overflow by layer, at named spots and as a picture, the total wire length
and slack on the global routes. Both trials share the core, the pins of the AFE and decoder, the power
grid and the placement density, and differ in the macros' places, the pins that follow them and the
spare grid. The trial settings are flow/outlines/twomacro_north.tcl and flow/outlines/twomacro_middle.tcl.
The chosen settings (flow/outlines/twomacro.tcl) are the north trial's with the compact outline's spare
grid, which a later scan found better (Spare grid, below).

Outline
-------

A first placement on a core of 1638.24 x 1092.42 um gave 414,382 um2 of standard cells in the scan
netlist with a first spare grid (402,243 um2 without the spares), and the macros take 528,113 um2. At
53% that asks for 1,778,292 um2 of core, which at 1.5:1 comes to 1633.44 x 1088.64 um on the site and
row grid (3,403 sites by 288 rows, aspect 1.500). With the margins the die is 1656.48 x 1111.32 um,
1,840,880 um2, 59,120 um2 under the goal of 1,900,000 um2. With the chosen spare grid the cells take
416,535 um2, and cells and macros fill 53.12% of the core at the first placement.

Arrangements
------------

**North.** The ring macro against the north edge (R0, its top 3.74 um below the core's edge) east of a
144 um equalizer strip, its pins facing south into a corridor 748 um tall that holds the write
holding, the read capture, the Farrow filter, the interpolators and the loop. The FIFO macro stands in
the south-east corner (MX), its pins facing north into the east pocket, where the FIFO's read and
write sides, the packer and the stations sit beside the decoder pins. The two macros are 19 um apart
in x and 363 um apart in y, so the corridor opens onto the east pocket over the whole height between
the FIFO's top and the ring's bottom.

**Middle.** The ring macro across the middle of the core (y 378 to 714, pins facing north, MX), with a
channel of 374 um on its north side and one of 378 um on its south side. Its height overlaps the
FIFO's, so at least 40 um must separate them in x. With the FIFO in the same south-east corner, the
ring's east end can reach x 907 at most, and the equalizer strip narrows to 120 um. The south channel
then reaches the east pocket only through the 43 um column between the two macros.

.. image:: ../doc/images/trial_twomacro_north_congestion.png
   :alt: Trial global route of the north arrangement, gcells by highest use of Metal2 to Metal5

.. image:: ../doc/images/trial_twomacro_middle_congestion.png
   :alt: Trial global route of the middle arrangement

Results
-------

============================  ==============  ==============  ===============
figure                        north           middle          north, chosen
============================  ==============  ==============  ===============
die (um2), aspect             1,840,880, 1.5  1,840,880, 1.5  1,840,880, 1.5
utilization, placed scan      53.15%          53.15%          53.12%
netlist
adc_clk worst slack, placed   +1.021 ns       +0.976 ns       +1.020 ns
adc_clk worst slack, global   +1.082 ns       +1.029 ns       +1.074 ns
route
dec_clk worst slack, placed   +1.618 ns       +1.617 ns       +1.618 ns
(FIFO read into capture)
overflow (Metal2/3/4/5)       0               45 (33/0/12/0)  0
overflow at the spots         none            ring gap 45     none
                                              (Metal2 in 16
                                              gcells, Metal4
                                              in 8)
tightest area                 69%             91%, at the     69%
                                              ring's south-
                                              east corner
wire length (global route)    1,694,439 um    1,755,331 um    1,719,085 um
============================  ==============  ==============  ===============

The router's own table for the middle trial::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          139749         31680           22.67%             0 /  4 / 33
    Metal3          202853         49366           24.34%             0 /  0 /  0
    Metal4          281946         45854           16.26%             0 /  2 / 12
    Metal5          453846         41491            9.14%             0 /  0 /  0
    Total          1078394        168391           15.61%             0 /  6 / 45

The middle overflowed where its geometry said it would: every wire between the logic south of the
ring and the FIFO's pin channel turns in the column between the ring's east end and the FIFO, and the
tightest area (936.0, 374.4) to (964.8, 403.2) um is the column's mouth above the FIFO's top. The
north arrangement routed without overflow, with 3.5% less wire and about 50 ps more slack on adc_clk
at both stages. The FIFO read into the capture register at the B port's pins had the same slack in
both, since the capture flops sit at the pins in each. We chose the north arrangement for its routing
and its wire length. It also keeps the 144 um equalizer strip of the compact outline.

Use of each signal layer at the spots, by the gcells of the database after the trial global route
(capacity after the layer adjustments, usage with the pins' and stripes' blockages), with the
overflowing tracks in parentheses. The ring pins are the 100 um in front of the ring macro's pin edge,
the ring gap is the column between the ring's east end and the FIFO, and the FIFO channel is the 100
um above the FIFO's pin edge.

============  ===============  ========  ========  ========  =======
arrangement   spot             Metal2    Metal3    Metal4    Metal5
============  ===============  ========  ========  ========  =======
north         ring pins        77%       73%       48%       47%
north         corridor         72%       65%       38%       35%
north         ring gap         72%       66%       45%       31%
north         fifo channel     71%       68%       34%       41%
north         east pocket      71%       64%       38%       34%
middle        ring pins        73%       75%       39%       51%
middle        north channel    73%       68%       41%       41%
middle        south channel    72% (6)   64%       37% (1)   34%
middle        ring gap         77% (33)  69%       48% (12)  35%
middle        fifo channel     71%       69%       34%       42%
middle        east pocket      71%       63%       37%       33%
chosen        ring pins        77%       73%       48%       47%
chosen        corridor         72%       65%       39%       35%
chosen        ring gap         72%       67%       48%       31%
chosen        fifo channel     71%       69%       35%       41%
chosen        east pocket      71%       64%       38%       34%
============  ===============  ========  ========  ========  =======

The south channel's overflow lies in the gcells that it shares with the ring gap.

Each was also run on through the flow:

==============================  =================  =================  ==========================
full flow at 8.695 ns           north              north, chosen      middle
==============================  =================  =================  ==========================
global route after the tree     0 overflow         0 overflow         61 overflow (Metal2 42,
                                                                      Metal3 1, Metal4 18)
spare clusters' routing check   passed             passed             failed on r2c3, at the
                                                                      column's mouth
detailed route                  0 violations       0 violations       not run
adc_clk worst slack, finish     +1.546 ns          +1.377 ns          not reached
==============================  =================  =================  ==========================

After the tree the middle's spare check found cluster r2c3, in the column's mouth, with Metal2 and
Metal4 used up in all 15 of its gcells and every signal layer in one of them::

    cluster gcells Metal2_free Metal3_free Metal4_free Metal5_free Metal2_full Metal3_full Metal4_full Metal5_full gcells_full worst_use_pct
    r2c3 15 -4 0 -2 0 15 4 15 1 1 127
    FLOW ERROR: spare clusters without spare routing capacity: r2c3

The chosen layout's slack at the finish is 0.17 ns below the north trial's. Its worst adc_clk paths run
from the error detector into the asymmetry compensator's offset register and through the replay phase
estimator, which the placer put otherwise once the spare clusters moved. Both close with room to spare.

.. image:: ../doc/images/trial_twomacro_congestion.png
   :alt: Trial global route of the chosen layout

Chosen layout at sign-off
-------------------------

The chosen layout ran the full flow and ``signoff run signoff/butterwort_tr_twomacro.toml --record``
to SIGNOFF PASS (29 checks passed). The project's own checks and their faulty inputs passed as well
(``make checks checks-fault LAYOUT=twomacro``).

==================================  ==========================================
figure                              value
==================================  ==========================================
setup slack, func, slow / fast      +1.344 / +3.854 ns
hold slack, func, slow / fast       +0.335 / +0.134 ns
setup slack, shift, slow / fast     +16.146 / +18.459 ns
hold slack, shift, slow / fast      +0.335 / +0.108 ns
FIFO read into the capture          +1.620 ns at the slow corner (B_DOUT[17],
register, dec_clk                   7.815 ns clock to output, 0.3 ps of wire)
insertion delay, slow               adc_clk 1.528 ns, dec_clk 1.116 ns
skew, slow                          adc_clk 0.134, dec_clk 0.080, ring_clk
                                    0.024 ns
hold buffers                        382 cells, 0.94% of the standard-cell area
static IR drop                      0.08%
workload power                      25.14 mW, 3.42 mW of it in the macros
wire length (routed)                1,215,656 um
==================================  ==========================================

The worst setup path at the slow corner runs from the defect queue's end register into the ring
controller's next read address. The capture flops of the FIFO's B port stand in a row along its pin
edge, so the read keeps the 1.5 ns that its budget leaves for wire and logic.

Spare grid
----------

The standard's spare grid (270 x 215 um from 101.25, 26.88 um) left a site 201.0 um from a cluster on
the north arrangement, in the row in front of the ring's pin edge, where the 24 um keep-out holds no
cluster. We scanned 352 staggered grids per arrangement through the spare stage (point pitch 250 to 280
um, row pitch 190 to 230 um, origins 100 or 135 um east and 0 to 100 um north), which reports the
farthest site and the clusters. For the trials we took 260 x 190 um from (135, 10) um on the north (39
clusters, 175.6 um) and 280 x 190 um from (100, 0) um on the middle (39 clusters, 179.4 um). Read
again by cluster count, the scan shows two better choices on the north:

==========================  ========  ============  ==========  ===========================
grid (um)                   clusters  spare area    farthest    share of the routed cells
==========================  ========  ============  ==========  ===========================
250 x 230 from (135, 0)     32        12,011 um2    191.0 um    about 2.7%
270 x 190 from (135, 20)    38        14,292 um2    170.3 um    3.17%
260 x 190 from (135, 10)    39        14,693 um2    175.6 um    3.26%
==========================  ========  ============  ==========  ===========================

The chosen layout takes the compact outline's grid, 270 x 190 um from (135, 20) um: 38 clusters with
985 cells and 95 flops, the farthest site 170.3 um from a cluster, and a share in the middle of the
planned 2.5 to 3.5%. The 32-cluster grid would sit 9 um inside the reach and 0.2 points above the
share's lower bound, with no room for the cell area to grow.

Found on the way
----------------

* The floorplan check's rule that every flop is a scan flop could never fail, since it asked the
  database whether a master is sequential, and a database read from LEF and DEF alone marks no master
  so. It now tells flops and latches by their masters' names, and for the two-macro layout it is seen
  to fail on settings that keep no register out of scan (u_ring.held_valid_q then fails as a plain
  flop). The standard and compact layouts pass as before.
* Timing repair split the Q net of u_ring.wp_q[2] behind an inverter pair, one of whose loads is the
  scan input of spare flop r4c3 flop_adc1. The spare report traced scan inputs through buffers only
  and failed that flop. It now traces through buffers and inverters and asks for an even number of
  inversions, and the standard and compact layouts report as before.
* Synthesis and the layout read one set of implementation constraints, which closed every layout at
  the 140 MHz grade. The two-macro layout's flow gives those constraints the 115 MHz period, so its
  netlist is synthesized and its layout repaired at 8.695 ns, and the six-macro netlist is unchanged.
