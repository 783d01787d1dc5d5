Closure on the frozen outline: hold ECO and worst paths by class
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit a7e5b5d, in a clean clone
with an empty build folder. Since signoff_outline_goal the layout gained a
hold ECO stage on the routed database (11_eco), the crossings' hold
exceptions name the functional clocks, and the layout stages read the
functional ports' shift-mode budgets on scan_clk. The RTL, the synthesized
netlist (24,301 cells, the same file) and the outline are unchanged. The
run took 48 minutes, with the project's own checks, their fault cases and
the path reports included; CI ran beside it for the first eight.

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed
            die_area_um2  1.9937e+06 (at most 1.9938e+06)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    clock report rejects the late SRAM clock, as it must
    hold buffer check rejects the over-repaired layout, as it must
    scan shift rejects the short chain, as it must
    four-state reset check rejects the run without adc_rst_n, as it must
    view checks reject the missing pin, the missing clock arcs and the missing net, as they must
    gds check rejects the GDS without an SRAM master, as it must


Before and after
----------------

=========================================  ======================  ======================
figure                                     signoff_outline_goal    closure_hold_eco
=========================================  ======================  ======================
setup, worst (func, slow)                  +1.037 ns               +1.029 ns
hold, func, fast (SRAM view at -55 C)      +0.033 ns               +0.132 ns
hold, shift, fast (SRAM view at -55 C)     +0.033 ns               +0.132 ns
hold, func, typical                        +0.110 ns               +0.230 ns
hold cells, routed                         265, 0.81%              478, 1.18%
final cells (no fill)                      28,860                  29,072
wire length                                1,417,790 um            1,419,305 um
power, DVD 8x workload                     25.21 mW                25.25 mW
=========================================  ======================  ======================

The first hold repair now adds 223 cells where it added 205, for the
scan_clk paths through the synchronizers and from the ports that it sees
now. The ECO stage reported, in its own timing with sign-off's views::

    eco before: fast_1p32V_m40C hold worst 0.060 ns, total 0.000 ns
    eco: 185 cells added, 337 nets rerouted
    eco after: fast_1p32V_m40C hold worst 0.133 ns, total 0.000 ns
    eco after: slow_1p08V_125C setup worst 1.014 ns, total 0.000 ns

Detailed routing of the rerouted nets ended with no violation, and
sign-off's routing, antenna, DRC and LVS checks pass. The routed hold cells
by class (``make hold-buffers``): 352 at macro pins, 82 on scan chains, 19
on domain crossings, 3 at input ports, 22 other.


Worst paths by class
--------------------

``make path-classes`` after the sign-off run: the ten worst setup endpoints
of each clock at the slow corner and the ten worst hold endpoints at the
fast corner, in both modes, with the run's parasitics and the cell views
that sign-off reads. Cell, wire and skew are those of the worst path of
the class, skew being capture latency minus launch latency.

========  =====  =================================================  =====  =======  =====  ===============  ===========================================
clock     check  class (start to end)                               paths  worst    depth  cell/wire/skew   what limits it
========  =====  =================================================  =====  =======  =====  ===============  ===========================================
adc_clk   setup  phase estimator product to phase accumulator       1      +1.029   40     7.02/0.02/-0.16  one-cycle multiply and add in the estimator
adc_clk   setup  interpolator output to loop filter and NCO         9      +1.056   36-40  6.94/0.03/-0.17  error detector, filter and NCO in one cycle
dec_clk   setup  FIFO SRAM read data (B_DOUT) to the read capture   10     +2.462   0      6.94/0.00/-0.13  SRAM clock to output, 6.9 ns at slow
ring_clk  setup  adc reset state to the stations' resets (bounded)  6      +7.322   4      1.16/0.01/-0.69  crossing bound of one adc_clk period
ring_clk  setup  ring ports to stations, data and scan (bounded)    4      +7.364   0-4    0.79/0.03/-0.71  crossing bound of one adc_clk period
adc_clk   hold   ring write data, address, equalizer out to SRAMs   9      +0.132   2-6    0.48/0.02/+0.05  SRAM hold requirement, 0.03-0.34 ns
adc_clk   hold   loop error detector to slicer scan input           1      +0.142   0      0.14/0.00/+0.09  clock to output against tree skew
dec_clk   hold   FIFO read pointer to SRAM B_ADDR                   4      +0.133   2      0.41/0.03/+0.04  SRAM hold requirement
dec_clk   hold   FIFO read side and dec reset to its scan inputs    6      +0.137   0-1    0.15/0.00/+0.11  clock to output against a gated branch
ring_clk  hold   last station to the ring_out ports                 10     +0.150   1      0.20/0.00/+0.00  0 ns minimum output budget
scan_clk  setup  adc_rst_n to the estimator's resets (shift)        10     +15.160  20-21  4.45/0.08/n/a    half a scan period for the reset ports
scan_clk  hold   ring_in ports to the ring's input registers        5      +0.118   2-3    0.20/0.04/n/a    0 ns minimum input budget
scan_clk  hold   ring and FIFO registers to SRAM pins (shift)       5      +0.132   2-6    0.48/0.02/+0.07  SRAM hold requirement
========  =====  =================================================  =====  =======  =====  ===============  ===========================================

Setup is bound by logic depth in the adc_clk loop: the phase estimator's
product and the path from the interpolator through the error detector to
the loop filter and NCO take 40 cells and 7.0 ns at the slow corner, with
wire under 0.04 ns. dec_clk is bound by the SRAM's read time alone, and
ring_clk's worst paths are the crossing bounds, not ring_clk itself. Every
hold class of both modes is now at or above the 0.1 ns margin, the SRAM
input pins being the limit, as the kit's SRAM hold requirement at the fast
corner is up to 0.34 ns and its fast view is for -55 C. Sign-off's hold
item lists register paths; the port path ring_in_valid to the ring's input
register is +0.118 ns in the project's report, which reads the same shift
constraints.

Scan capture on scan_clk (constraints/capture.sdc, analysis only): no
crossing between the domains' trees misses hold at any corner. The worst
are the ring ports' results into the stations (adc tree into ring tree) at
+0.137 ns fast, +0.258 ns typical and +0.464 ns slow, then the FIFO's Gray
pointers into the other side's synchronizers at +0.175 ns fast; before the
exceptions were narrowed these pointers had +0.033 ns. The integration notes
(Test) say what ATPG must mask.


Not checked
-----------

Capture is timed only by this analysis. The kit has no -40 C view of the
SRAMs, so the fast-corner hold into SRAM pins is judged against the -55 C
view, and the 0.1 ns margin is meant to cover the difference. The layout
stages time with the kit's cell Liberty, sign-off with the platform's
earlier revision.
