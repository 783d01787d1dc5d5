Power gap of the standard layout
================================

Before any change for power, we split sign-off's workload power of the released standard layout by
cell class, by unit and by enable group. The figures are those of run release_2_1 (the rebuild at
commit 401ea37), standard layout at 115 MHz (8.695 ns) and at the 140 MHz grade (7.142 ns). Both grades
share one routed layout, so only the workload's activity differs. Sign-off computes every instance's
power at the slow corner (slow_1p08V_125C) with the extracted parasitics and the activity of the
workload run, and it gives 26.636 mW and 31.591 mW.

The tables were written by::

    make power-classes POWER_RUN="build/signoff/butterwort_tr build/signoff/butterwort_tr_140" \
        POWER_OUT=runs/power_gap POWER_NAME=release_2_1

with ``scripts/power.mk`` included and build/ holding release_2_1's rebuild. The target runs
``scripts/power_classes.py`` on the routed netlist (build/flow/12_finish.v), the timer on the enable
groups (``make enable-slack``) and the script again with the slacks. The CSV files in runs/power_gap/
are its output. The class totals add up to sign-off's figure at both grades::

    PASS  115 MHz: classes add up to 26.636 mW, sign-off's power_mw 26.636 mW
    PASS  140 MHz: classes add up to 31.591 mW, sign-off's power_mw 31.591 mW

Where the power goes
--------------------

Almost half of the block's power is spent on clock edges that change nothing. A scan flop
(sg13g2_sdfrbpq_1) takes 17.3 fJ of internal energy per clock transition even when its D and Q never
move, which is 3.97 uW at 115 MHz and 4.83 uW at 140 MHz. The 2,417 flops on the full adc_clk and
dec_clk trees take 11.9 mW, and the tree that drives them another 6.7 mW. The tree is built from
buf_8 and buf_16 only, and 422 of its 544 buffers are leaves that drive eight flop clock pins or
fewer. Those leaves alone take 4.76 mW.

Of the 741 flops that hold their value through an enable mux, 468 never change on the workload. Most
of them are the phase estimator's and the register ports' wide words, which load once per
configuration or never in the workload's modes. The seven RTL clock gates show what a gate buys: the
270 flops behind them take 0.051 mW together, against about 1.07 mW if their clocks ran free. The
combinational logic (4.0 mW), the six macros (3.1 mW) and the hold buffers (0.09 mW) are a smaller
share than the clock.

Going from 115 to 140 MHz raises the total by 4.96 mW (19%), close to the ratio of the clock rates,
because clock power scales with the rate and the data activity per cycle is the same.

Classes
~~~~~~~

Tree levels count from the clock mux (``*_clk_mux.u_cell``) or the RTL clock gate that drives the
level 1 buffer. An enable flop is one whose D either holds its own Q (directly or through buffers) or
takes data that does not depend on Q, as a 2:1 mux or and-or logic does. Hold buffers are counted as
the hold-buffer check counts them (buffers and delay cells named hold*, driving no clock).

==========================================  ======  ==========  =========  ==========  =========
class                                       cells   mW 115 MHz  % 115 MHz  mW 140 MHz  % 140 MHz
==========================================  ======  ==========  =========  ==========  =========
clock ports and muxes (ahead of the trees)  18      0.090       0.3        0.095       0.3
clock-tree buffers, level 1                 11      0.044       0.2        0.049       0.2
clock-tree buffers, level 2                 27      0.053       0.2        0.057       0.2
clock-tree buffers, level 3                 28      0.095       0.4        0.101       0.3
clock-tree buffers, level 4                 56      0.258       1.0        0.274       0.9
clock-tree buffers, level 5                 8       0.124       0.5        0.145       0.5
clock-tree buffers, level 6                 12      0.172       0.6        0.201       0.6
clock-tree buffers, level 7                 21      0.345       1.3        0.398       1.3
clock-tree buffers, level 8                 70      1.191       4.5        1.385       4.4
clock-tree buffers, level 9                 256     3.555       13.3       4.327       13.7
clock-tree buffers, level 10                55      0.855       3.2        1.041       3.3
clock gate cells                            7       0.010       0.0        0.011       0.0
flops on full clocks, no enable             1676    8.723       32.7       10.385      32.9
flops on full clocks, with enable           741     3.164       11.9       3.823       12.1
flops behind the RTL clock gates            270     0.051       0.2        0.059       0.2
register ring stations (ring_clk)           405     0.343       1.3        0.343       1.1
spare flops                                 98      0.373       1.4        0.446       1.4
spare gates and ties                        921     0.000       0.0        0.000       0.0
hold buffers                                377     0.090       0.3        0.104       0.3
combinational                               25098   4.009       15.1       4.675       14.8
macros                                      6       3.093       11.6       3.670       11.6
fill, tap and antenna                       73245   0.000       0.0        0.000       0.0
total                                       103406  26.636      100.0      31.591      100.0
==========================================  ======  ==========  =========  ==========  =========

The tree's leaves and trunk by cell:

=====  =============  =====  ==========  ==========
part   cell           cells  mW 115 MHz  mW 140 MHz
=====  =============  =====  ==========  ==========
leaf   sg13g2_buf_16  147    2.311       2.747
leaf   sg13g2_buf_8   275    2.449       2.941
trunk  sg13g2_buf_16  42     0.634       0.736
trunk  sg13g2_buf_8   80     1.297       1.555
=====  =============  =====  ==========  ==========

Units
~~~~~

Cells named after a unit belong to it. An unnamed cell belongs to the unit that most of its loads
belong to, or failing that most of its drivers. Leaf buffers therefore go with the flops they clock,
and the trunk, the port buffers and the muxes form a row of their own.

===============  =====  ==========  ================  ==========  ================
unit             cells  mW 115 MHz  flops mW 115 MHz  mW 140 MHz  flops mW 140 MHz
===============  =====  ==========  ================  ==========  ================
u_adc_rst_sync   4      0.008       0.008             0.010       0.010
u_afe            63     0.171       0.118             0.205       0.140
u_asc            995    0.527       0.227             0.631       0.272
u_dec_rst_sync   5      0.016       0.007             0.016       0.007
u_eq             7843   5.308       3.269             6.351       3.917
u_fifo           1843   1.352       0.791             1.485       0.874
u_interp         5511   5.361       3.006             6.374       3.594
u_loop           5366   3.756       2.283             4.522       2.758
u_regring        2712   1.319       0.819             1.491       0.922
u_ring           3775   5.671       1.262             6.772       1.528
u_ring_rst_sync  5      0.002       0.002             0.002       0.002
u_servo          18     0.020       0.012             0.024       0.015
u_slicer         853    0.717       0.477             0.861       0.572
(clock trunk)    140    2.021       0.000             2.386       0.000
(fill)           73245  0.000       0.000             0.000       0.000
(spares)         1019   0.374       0.373             0.447       0.446
(top)            9      0.011       0.000             0.013       0.000
===============  =====  ==========  ================  ==========  ================

The sample ring (u_ring) carries the four 512x32 banks, and the bit FIFO (u_fifo) the two 2-port banks.
The equalizer and the interpolator spend most of theirs in flops, since their wide pipelines load on
every sample.

Enable groups and clock gates
-----------------------------

The enable flops fall into 191 groups by enable net, traced back through buffers and inverters to
one driver. The duty is the probability that a flop of the group loads new data on the workload,
from the activity of its select with the select's polarity. "never" counts flops whose Q never
toggles and "rare" those that toggle in fewer than one cycle in a hundred. The clock-pin power is
the flops' idle clock energy times their clock rate.

The slack is the worst setup slack at 7.142 ns through the group's select pins into its flops' D,
from ``scripts/enable_slack.tcl`` (slow corner, constraints/func_140.sdc with the slow SPEF of the
views). A clock gate's enable must arrive about 0.4 ns ahead of the flop's data (the gate's setup
and two buffer levels), so the gate's slack is estimated as that slack less 0.4 ns.

A gate saves the clock-pin power of its flops while it is shut, less about 0.3 uW per flop at
115 MHz that stays, and it removes the enable mux. It costs its own power (sg13g2_slgcp_1 at the
clock rate, 5.6 fJ per clock transition as the seven RTL gates draw it, 1.3 uW at
115 MHz). A group is worth a gate
with a width of at least 4, a duty of at most 0.5, a positive estimated gate slack and no RTL gate
already in front of it. These are the groups worth a gate, with the figures at 115 MHz and the saving
at both grades (uW):

==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================
group               unit       stem                       width  polarity  duty 115 MHz  never 115 MHz  rare 115 MHz  clock_pin_uw 115 MHz  slack_ns  gate_slack_ns  saved_uw 115 MHz  saved_uw 140 MHz
==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================
e2                  u_loop     u_estimator.quotient +1    37     high      0.000         37             0             146.903               2.078     1.678          134.541           163.787
e3                  u_loop     u_estimator.mark2_p +2     35     high      0.000         35             0             138.962               4.382     3.982          127.197           154.846
e6                  u_loop     u_estimator.mark1_p +1     32     low       0.000         32             0             127.068               3.509     3.109          116.204           141.463
e1                  u_ring     u_read.second_q +6         39     low       0.438         12             12            154.844               3.759     3.359          102.032           125.172
e4                  u_ring     u_control.last_read_q +4   34     low       0.437         8              15            134.992               1.082     0.682          93.629            114.813
e10                 u_loop     u_estimator.p_est          20     high      0.000         20             0             79.407                3.242     2.842          72.126            87.805
e11                 u_loop     u_estimator.w_est          19     low       0.000         19             0             75.470                3.319     2.919          68.499            83.387
e12                 u_loop     u_estimator.phase          19     high      0.000         19             0             75.437                1.145     0.745          68.462            83.344
e13                 u_loop     u_estimator.product        18     high      0.000         18             0             71.483                1.698     1.298          64.808            78.895
e20                 u_regring  u_port5.result_q           16     high      0.000         15             1             63.542                4.514     4.114          57.456            69.944
e22                 u_regring  u_port4.result_q           16     high      0.000         9              7             63.526                4.848     4.448          57.438            69.924
e18                 u_regring  u_port3.result_q           16     low       0.000         13             3             63.526                4.312     3.912          57.430            69.915
e30                 u_regring  u_port1.result_q           13     low       0.003         10             3             51.615                4.168     3.768          46.314            56.408
e31                 u_ring     u_queue.end_q +1           12     low       0.000         12             0             47.644                1.209     0.809          42.760            52.055
e37                 u_ring     u_queue.end_q              11     high      0.000         10             1             43.690                1.338     0.938          39.106            47.607
e34                 u_fifo     u_regs.peak_fill           11     high      0.000         10             1             43.674                4.127     3.727          39.091            47.588
e39                 u_ring     u_queue.end_q              11     high      0.000         11             0             43.674                1.137     0.737          39.091            47.588
e40                 u_ring     u_queue.start_q            11     high      0.000         11             0             43.674                0.873     0.473          39.090            47.588
e38                 u_ring     u_queue.end_q              11     high      0.000         11             0             43.674                1.448     1.048          39.090            47.587
e52                 u_ring     u_queue.start_q            10     high      0.000         10             0             39.703                0.746     0.346          35.420            43.119
e50                 u_loop     u_estimator.instants       10     low       0.000         10             0             39.703                2.920     2.520          35.416            43.115
e43                 u_regring  u_port2.result_q           10     low       0.001         4              6             39.703                4.636     4.236          35.411            43.108
e60                 u_ring     u_queue.start_q            9      low       0.000         5              4             35.733                0.568     0.168          31.748            38.649
e51                 u_ring     u_queue.start_q            10     high/low  0.100         10             0             39.703                0.840     0.440          31.748            38.649
e53                 u_loop     u_estimator.divisor        9      high      0.000         9              0             35.733                2.365     1.965          31.746            38.647
e67                 u_ring     u_control.replay_end_q     7      low       0.000         7              0             27.792                1.654     1.254          24.405            29.710
e65                 u_regring  u_port0.result_q           7      high      0.000         0              7             27.792                4.383     3.983          24.400            29.704
e66                 u_slicer   u_regs.words_packed        7      low       0.045         2              5             27.792                3.549     3.149          23.704            28.896
e69                 u_loop     u_regs.lock_loss_count     6      low       0.000         6              0             23.822                2.828     2.428          20.737            25.244
e68                 u_slicer   u_regs.corrected_symbols   6      high      0.000         6              0             23.822                4.389     3.989          20.737            25.244
e70                 u_fifo     u_regs.flush_count         5      low       0.000         5              0             19.852                2.639     2.239          17.065            20.774
e81                 u_ring     u_control.replay_end_q     4      low       0.000         4              0             15.881                1.614     1.214          13.392            16.303
e14                 u_regring  u_station3.result_q +1     17     high      0.001         13             4             14.672                36.727    36.327         13.280            13.278
e16                 u_regring  u_station0.result_q +1     17     high      0.002         2              15            14.672                36.631    36.231         13.271            13.267
e17                 u_regring  u_station1.buffer_data +1  17     high      0.014         16             0             14.672                36.734    36.334         13.131            13.132
e26                 u_regring  u_station4.buffer_data     16     high      0.001         16             0             13.809                36.424    36.024         12.489            12.487
e21                 u_regring  u_station4.result_q        16     low       0.001         9              7             13.809                37.032    36.632         12.486            12.484
e23                 u_regring  u_station5.buffer_data     16     high      0.001         16             0             13.809                37.074    36.674         12.481            12.479
e19                 u_regring  u_station5.result_q        16     low       0.001         15             1             13.809                37.282    36.882         12.480            12.478
e28                 u_regring  u_station2.buffer_data     16     high      0.003         16             0             13.809                36.866    36.466         12.468            12.463
e24                 u_regring  u_station2.result_q        16     high      0.003         8              8             13.809                36.628    36.228         12.457            12.451
e25                 u_regring  u_station1.result_q +1     16     high      0.014         10             5             13.809                37.247    36.847         12.344            12.346
e33                 u_regring  u_station3.buffer_data     11     high      0.001         11             0             9.497                 36.875    36.475         8.496             8.494
e42                 u_regring  u_station0.buffer_data     10     high      0.002         10             0             8.631                 19.341    18.941         7.689             7.686
e59                 u_regring  u_station4.buffer_reg +1   9      low       0.001         6              3             7.768                 36.103    35.703         6.901             6.900
e54                 u_regring  u_station0.buffer_reg +1   9      low       0.001         4              5             7.768                 18.439    18.039         6.900             6.899
e57                 u_regring  u_station5.buffer_reg +1   9      low       0.001         5              4             7.768                 35.760    35.360         6.899             6.898
e56                 u_regring  u_station3.buffer_reg +1   9      high      0.001         5              4             7.768                 35.525    35.125         6.898             6.897
e58                 u_regring  u_station2.buffer_reg +1   9      low       0.003         4              5             7.768                 36.219    35.819         6.885             6.882
e55                 u_regring  u_station1.buffer_reg +1   9      low       0.014         4              5             7.768                 36.116    35.716         6.821             6.821
total worth a gate                                        719                            560            131           2115.3                                         1834.7            2195.2
other 141 groups                                          471                            250            98            1039.1
==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================

The 50 groups hold 719 flops and save an estimated 1.84 mW at 115 MHz and 2.20 mW at 140 MHz.
32 of them (481 flops) are on adc_clk and save 1.65 mW and 2.01 mW. The other 18 are the register
ring's stations on ring_clk, whose 25 MHz clock leaves only 0.18 mW to win. The 25 groups (204
flops) of the configuration and coefficient registers behind the RTL gates get no second gate.

No group worth a gate lies on the tightest 140 MHz classes (phase estimator datapath, interpolator
pair tags to the loop filter and NCO, TED to the loop filter and the asymmetry compensator, ring bank
reads, equalizer coefficients). The estimator's enable groups (quotient, mark, p_est, w_est, phase,
product) sit in u_loop but load from its slow control, with 1.1 to 4.4 ns through the select. The
tightest are the ring queue's start pointers (u_ring.u_queue.start_q), 0.57 to 0.87 ns through the
select and 0.17 to 0.47 ns left for a gate.

Tree sized for its load
-----------------------

A leaf drives eight flop clock pins plus wire, about 47 fF. The slow Liberty gives the internal
energy per clock cycle (rise and fall) at that load and a 100 ps input slew:

==========================  =====================  ========  ================  ================
cell or change              fJ per cycle at 47 fF  input fF  mW saved 115 MHz  mW saved 140 MHz
==========================  =====================  ========  ================  ================
sg13g2_buf_2                16.19                  2.45
sg13g2_buf_4                29.08                  3.46
sg13g2_buf_8                57.19                  8.00
sg13g2_buf_16               112.15                 15.92
leaf to buf_2 (422 cells)                                    3.389             4.127
trunk to buf_4 (122 cells)                                   0.779             0.948
==========================  =====================  ========  ================  ================

The saving counts the internal energy and the smaller input pin that the driving buffer no longer
switches. Leaves move to buf_2 and the trunk to buf_4. At the typical corner buf_2 drives 47 fF with
a 105 ps output slew, inside the 150 ps allowed::

    buf_2 at 47 fF, typical corner: output slew 105 ps (PASS against 150 ps)

That is about 4.2 mW at 115 MHz and 5.1 mW at 140 MHz, most of it at the leaves.

Against the planned split
-------------------------

The rough split we had planned with gave 6.77 mW in 559 buf_8 and buf_16 tree buffers, 8.33 mW in
1,570 flops without enable, 3.55 mW in 846 enable flops (563 never changing), 0.39 mW behind the RTL
gates, 0.38 mW of spare flops, 4.11 mW of combinational and hold cells and 3.09 mW of macros. The
tree (6.78 mW in 562 cells with the port buffers and muxes), the spares, the macros and the logic
(4.11 mW with hold buffers and gates) agree. The 0.39 mW behind the gates is that of the gated flops
(0.05 mW) and the ring stations (0.34 mW) together. The enable split differs because the plan counted
the flops that synthesis named as enabled (847 on full clocks). 162 of those are counters and
pointers whose D depends on Q while they count, so they are counted here without enable, and 56 flops
that synthesis did not name hold their Q through a mux. Both splits give 11.89 mW over the 2,417
flops.

Estimated, not measured
-----------------------

- The gate savings, the 0.3 uW left per gated flop and the 0.4 ns enable margin are estimates. No
  gate was inserted and no layout was built or timed with one.
- The tree estimate uses one load (47 fF) and one input slew (100 ps) for every leaf and trunk
  buffer. The trunk's real loads and the tree's insertion delay and skew with smaller buffers are
  unmeasured, and so is the wire's share, which stays the same.
- Duties of and-or enables with separate hold and load terms are those of the select nearest D, so
  they can read lower than the true load rate.
- Enable slacks were timed at 7.142 ns only, with the slow corner's parasitics of the views. The
  115 MHz slacks were not timed.
