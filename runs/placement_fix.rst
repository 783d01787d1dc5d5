RTL fixes for adc_clk at placement
==================================

The trial at TAPS 13 missed adc_clk by 0.383 ns at placement (TNS
-6.66 ns), every failing path ending at the loop filter's step register
after a chain of the error-drop decision, the gain shifts, a four-operand
sum and two clamps. The RTL was restructured so that every register takes
the same value at the same edge:

- the OR of the discontinuity history is registered a cycle early, and a
  dropped error selects precomputed held results at the registers instead
  of gating the adders;
- when W clamps, the step depends only on v, so those steps are formed in
  parallel and the clamp only selects;
- the frequency detector runs one stage earlier on the symbols entering the
  error detector, with registered counts;
- the TED's four products are inversions and carries into one adder tree;
- the ring read's bank and half select is one-hot in eight flops, so the
  read bus is one AND-OR;
- the Farrow filter sums the delay line's part of each coefficient apart
  from the bus.

Checks: every unit bench and all twelve bench runs pass bit for bit;
random comparisons of each changed module against its old version showed
no difference over one to three million cycles.

==================  ==========  ==========
figure              before      after
==================  ==========  ==========
adc_clk WNS         -0.383 ns   +0.479 ns
adc_clk TNS         -6.659 ns   0
dec_clk WNS         +2.464 ns   +2.496 ns
ring_clk WNS        +5.808 ns   +5.169 ns
scan_clk WNS        +5.017 ns   +4.835 ns
placed_cells        28,053      27,912
utilization         54.63%      54.58%
==================  ==========  ==========

The worst adc_clk paths are now the phase estimator's product to phase
(+0.48 ns), the replay controller's last read to a ring bank's A_MEN
(+0.69 ns) and the Farrow filter's C3 (+0.88 ns). Placement alone moves
cross-die paths by about a nanosecond from one netlist to the next, since
the flow did no timing repair after placement; that repair comes with the
clock tree stage.
