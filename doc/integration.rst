Butterwort-TR integration notes
===============================

These notes are for the chip team that places ``butterwort_tr`` as a hard
block. The figures come from the signed-off layout (run
signoff_first_pass); the views are made by ``make views``.


Views
-----

============================  ====================================================
view                          file in build/views
============================  ====================================================
layout                        butterwort_tr.gds (kit cells and SRAMs merged in)
abstract                      butterwort_tr.lef
netlist                       butterwort_tr.v
timing models                 butterwort_tr_<corner>.lib, slow, typical and fast
parasitics                    butterwort_tr_<corner>.spef
constraints                   butterwort_tr_func.sdc, butterwort_tr_shift.sdc
============================  ====================================================

The timing models cover the functional mode. They were written one corner
per session from constraints without a driving cell on the clock ports, so
the clock port's driver is not counted into the arcs. The SPEF files use the
platform's one set of extraction rules; scale RC per corner in the chip's
own flow.


Outline, supplies and layers
----------------------------

The die is 1723.68 x 1156.68 um (core 1700.64 x 1134.00 um). Signals use
Metal1 to Metal5 and leave on Metal2 and Metal3 at the die edge. The
block's supply pins are the vertical TopMetal1 stripes (VDD and VSS);
TopMetal2 is free for the chip's grid. The block's own static IR drop is
0.65 mV (0.06%) with the supplies fed at those pins, which leaves nearly
all of the 3% budget to the chip's grid.

Pins are grouped by interface: AFE on the west edge with adc_clk at its
middle, decoder on the east edge with dec_clk at the FIFO channel, the
register ring on the east half of the north edge, the servo outputs at the
west end of the north edge, and the scan ports on the south edge.


Clocks
------

===========  ========  ===========================  =========================
clock        period    insertion, slow (mean/max)   insertion, fast (mean/max)
===========  ========  ===========================  =========================
adc_clk      8.695 ns  1.59 / 1.71 ns               0.71 / 0.79 ns
dec_clk      10 ns     1.56 / 1.63 ns               0.72 / 0.75 ns
ring_clk     40 ns     1.01 / 1.02 ns               0.45 / 0.46 ns
===========  ========  ===========================  =========================

The specification caps insertion delay on adc_clk and dec_clk at 2.7 ns,
and the AFE and decoder trees are built to that figure; the block is well
inside it, so the chip can add delay ahead of the block's clock ports to
balance. Port budgets are counted from the mean clock arrival at the port
registers: AFE inputs 3.5 ns maximum and 0.4 ns minimum, decoder outputs and
dec_ready 4.5 ns, ring ports 18 ns each way, servo outputs 4.3 ns.


Resets and modes
----------------

Each domain has its own active-low reset. adc_rst_n must stay low for at
least four ring_clk periods (160 ns), and adc_clk must run, faster than
twice ring_clk, whenever ring_rst_n is used (design specification, Clocks,
modes and resets). The datapath starts at the first pair captured with
afe_valid high after adc_rst_n is released, so configuration written over
the ring before that is in force from the first sample.

In scan shift mode (scan_mode = 1, scan_en = 1) every clock mux selects
scan_clk and the reset synchronizers are bypassed, so the reset ports drive
the flops directly. Hold the resets low while scan_mode changes. The eight
chains run from scan_in[n] to scan_out[n], 395 or 396 flops each.
