Trial placement at TAPS 13
==========================

The trial netlist: the RTL with 13 equalizer taps, synthesized, placed on
the outline sized for it, and timed at the slow corner.

====================================  ===================
figure                                value
====================================  ===================
synthesized logic cells               23,654
registers                             3,156
synthesized standard-cell area        355,375 um2
core (width x height)                 1700.64 x 1134.00 um
core area                             1.929 mm2
utilization, scan netlist, placed     53.42%
placed_cells after placement repair   28,053
utilization after repair              54.63%
====================================  ===================

``make outline`` took the core from the synthesized netlist with each flop
counted at its scan flop's area (401,287 um2) plus the macros
(620,180 um2), at 53% and 1.5:1. 28,053 is the nearest the tap range gets
to the planned 31,000; the remaining gap is recorded against the cell
estimate, and the design is neither padded nor cut to close it.

Timing at placement, slow corner, OCV 5%, uncertainty 0.25 ns on adc_clk and
dec_clk, scan flops and clock gates in, ideal clocks:

======== =========== ========
clock    worst slack TNS
======== =========== ========
adc_clk  -0.383 ns   -6.659 ns
dec_clk  +2.464 ns   0
ring_clk +5.808 ns   0
scan_clk +5.017 ns   0
======== =========== ========

adc_clk is inside the trial bound of -0.43 ns (5% of the period). The
failing paths all end at the loop filter's step register::

    Startpoint: u_loop.u_filter.disc_history[4]$_DFF_PP0_
    Endpoint: u_loop.u_filter.step[17]$_DFF_PP0_
    ...
               8.45   data arrival time
               8.07   data required time
              -0.38   slack (VIOLATED)

The path runs from the error-drop decision through the gain shifts, a
four-operand sum of W, the scaled error, the frequency detector's term and
the clamped correction, and the clamps. It is the next RTL fix: the drop
decision can be registered a cycle earlier, and the correction's clamp
taken out of series with the W sum, with the same values at every edge.

The floorplan check passed (utilization, channels of at least 40 um, pin
sides, macro orientations, eight chains, routing layers), its fault input
was rejected, the placed netlist was proved equal to the RTL, and the early
sign-off run on the placed DEF gave SIGNOFF PARTIAL with no failure.

Not run: clock tree, routing, hold.
