Trial placement at TAPS 9
=========================

The first synthesis and placement of the whole RTL, with the default nine
equalizer taps, to count cells and size the outline.

Synthesis gave 21,549 logic cells (buffers and ties aside) and 2,992
registers, 327,989 um2 of standard cells. The outline script sized the core
at 1675.68 x 1118.88 um for 53% with the scan flops counted. After global
placement, stitching and placement repair there were 25,727 placed cells at
54.51%, in eight chains of 374 flops with at most two domain changes each.

Timing at placement, slow corner, OCV and uncertainty in, ideal clocks:

======== ===========
clock    worst slack
======== ===========
adc_clk  +0.26 ns
dec_clk  +2.50 ns
ring_clk +5.19 ns
scan_clk +5.19 ns
======== ===========

With the previous outline of the same RTL, adc_clk was -0.59 ns (TNS
-17.8 ns) on the loop filter's step, from ``u_loop.u_fd.run`` to
``u_loop.u_filter.step``, so the figure moves by several tenths of a
nanosecond with the placement.

Two things followed. Each pair of taps adds about 1,050 synthesized cells
(about 1,250 placed), so nine taps would leave the block near 26,000 placed
cells against the planned 31,000, and 13 taps come nearest; the next run
uses 13. The core is only 112 um wider than the ring banks plus the FIFO at
this size, leaving a 67 um equalizer strip; a larger netlist widens it.

Not run: clock tree, routing, hold.
