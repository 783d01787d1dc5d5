Sign-off of the first full pass
===============================

``make signoff SIGNOFF_FLAGS=--record`` on commit 250c974, from an empty
build folder: unit benches, the top-level bench, synthesis, the layout to
GDS, the project's own checks and the whole sign-off run in both modes at
the three corners. It took 34 minutes on this machine, 27 of them in the
sign-off run (DRC alone 27 minutes of it, in parallel with the rest).

Excerpt of the sign-off report:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  bench        18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 49 pin shapes on TopMetal1
    PASS  lvs          11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  =========  =========  =========
worst slack                   slow       typical    fast
============================  =========  =========  =========
setup, func                   +1.037 ns  +3.413 ns  +3.681 ns
hold, func                    +0.225 ns  +0.110 ns  +0.033 ns
setup, shift                  +15.13 ns
hold, shift                   +0.225 ns             +0.033 ns
============================  =========  =========  =========

Other figures: 28,860 placed cells (55.37%, no fill), 24,301 synthesized
cells (23,531 logic), die 1723.68 x 1156.68 um, clock latency 2.00 ns
(scan_clk in shift mode), clock skew 0.22 ns, port-register skew 0.15 ns,
clock slew 39 ps, IR drop 0.65 mV (0.06%) fed at the TopMetal1 pins, power
25.2 mW on the DVD 8x workload, DRC and router markers 0, line coverage
97.7%, branch coverage 96.0%, mutants 28 of 30 and 19 of 20.

The project's own checks on the same layout:

.. code-block:: text

    PASS  adc_clk slow insertion delay 1.713 ns (mean 1.593), at most 2.7
    PASS  adc_clk slow skew 0.187 ns over 2558 sinks with 6 SRAM clock pins, at most 0.6
    PASS  dec_clk slow insertion delay 1.631 ns (mean 1.562), at most 2.7
    PASS  dec_clk slow skew 0.123 ns over 210 sinks with 2 SRAM clock pins, at most 0.6
    PASS  ring_clk slow skew 0.019 ns over 405 sinks with 0 SRAM clock pins, at most 0.6
    PASS  adc_clk fast skew 0.111 ns ... dec_clk fast 0.054 ns ... ring_clk fast 0.016 ns
    class             cells   area_um2   share
    macro_pin           242     3423.8   0.76%
    input_port            0        0.0   0.00%
    domain_crossing       0        0.0   0.00%
    scan_chain           23      217.7   0.05%
    other                 0        0.0   0.00%
    PASS  hold buffers 0.81% of the standard-cell area (265 cells, 3641.5 um2), limit below 8%
    PASS chain 0: 395 flops, 461 bits shifted out intact   (and chains 1 to 7)
    PASS after adc_rst_n alone / dec_rst_n alone / ring_rst_n alone / all resets:
         every control output known (RTL, synthesized and routed netlists)

The AFE inputs needed no hold cells: with the input delays counted from the
mean clock arrival, the 0.4 ns minimum covers the paths to the input
registers. The domain-crossing class is empty because every crossing's hold
is excluded by its bounded-delay exception.

runs/signoff.csv holds this run's figures; later runs are held within 2% of
them.
