First routed layout and full sign-off
=====================================

The trial netlist taken through the clock trees, hold repair, routing, fill
and GDS, then the whole sign-off run in both modes (commit 750ec29, the
layout stages as committed in d2210b6).

Layout figures from the flow:

=========================  ========  ========  ========  ========
figure                     9_cts     10_hold   11_route  12_finish
=========================  ========  ========  ========  ========
placed cells               28,599    28,799    28,860    28,860
utilization                55.18%    55.33%    55.37%    55.37%
=========================  ========  ========  ========  ========

Global routing ended with no overflow after the Metal2 adjustment went from
0.65 to 0.6 (one Metal2 edge was over capacity). The router's first pass
left 9,281 violations and its second none; no antenna violation remained.
Hold repair at both corners with a 0.1 ns margin added 265 cells, 0.81% of
the standard-cell area.

The sign-off run passed 28 checks (DRC, LVS, routing, antennas, grid, IR
drop, power, equivalence, RTL match, gate-level simulation, crossings,
clocks, electrical, coverage, mutants among them) and failed two:

.. code-block:: text

    FAIL  slack        33 of 39 items passed, 172 s
      fail setup/func/slow_1p08V_125C: -3.0227 ns (at least 0),
        u_regring.u_port0.result_q[12]$_DFFE_PP0P_/Q to
        u_regring.u_station5.buffer_data[8]$_DFFE_PP_/SCD; 7 of 6610 endpoints miss
      fail hold/func/slow_1p08V_125C: -0.090669 ns (at least 0),
        u_regring.u_station1.out_valid$_DFF_PP0_/Q to
        u_regring.u_port5.result_q[11]$_DFFE_PP0P_/SCD
    error record: runs/signoff.csv has no row for butterwort_tr

Every failing endpoint is a scan input (SCD) where a chain changes domain,
timed in functional mode between unrelated clocks. The scan flop's SCD
setup and hold checks carry no condition on SCE, so holding scan_en low does
not switch them off, and the flow's own SDC, which leaves the test controls
free, had excluded these paths, so repair never saw them. The fix bounds
exactly those scan inputs in the functional SDC like the other crossings
(one adc_clk period, no hold check between unrelated clocks), found by
query from each domain's registers. With it the slack check passed at every
corner (setup +1.04 ns, hold +0.03 ns) on the same layout. The shift mode
passed throughout (setup +15.1 ns, hold +0.033 ns at the fast corner).

The run record row is written by the next full run, with --record.

Selected figures: 28,860 placed cells, 24,301 synthesized cells, die
1723.68 x 1156.68 um (1.994 mm2), clock latency 2.00 ns (scan_clk in shift
mode; adc_clk 1.54 ns mean at the slow corner), clock skew 0.22 ns, port
skew 0.15 ns, power 25.2 mW on the workload, IR drop 0.65 mV (0.06%),
wire length 1.42 m.
