Power trials of the standard layout
===================================

The standard layout must come down to 22.6 mW at 115 MHz and 26.8 mW at 140 MHz on the DVD 8x
workload, from 26.64 and 31.59 mW in release 2.1 (run Power gap of the standard layout). We tried the
two levers of the plan one at a time and then together, each on a routed layout judged by sign-off's
power check at both grades in a folder of its own, and then worked on the combination that keeps every
gated flop reset. The compact and two-macro layouts were not touched.

Every trial ran ``make finish gds`` with its settings file and its own synthesis and layout folders
(``OUTLINE``, ``SYNTH_DIR`` and ``FLOW_DIR`` on the command line, four threads), then::

    signoff run signoff/butterwort_tr.toml --only power -D synth_dir=... -D flow_dir=... --out ...
    signoff run signoff/butterwort_tr_140.toml --only power -D synth_dir=... -D flow_dir=... --out ...

The class tables in runs/power_trials/ were written by ``make power-classes`` on each trial's two
sign-off folders and routed netlist, and the gate lists by ``scripts/gate_groups.py`` on the
synthesized netlists.

Clock gates at synthesis: why none were taken
---------------------------------------------

Synthesis already asked for gates with sg13g2_slgcp_1 and reported that no enable could be taken. We
synthesized the whole block with one change at a time:

=====================================================================  =========================
trial netlist                                                          gates
=====================================================================  =========================
as released (test controls free)                                       none
functional constraints, scan_mode and scan_en held at 0                none
free register policy instead of keep                                   none
clock mux as a wire                                                    none
clock mux as a wire, functional constraints                            none
clock mux as a wire, reset synchronizer without its bypass             154 gates over 675 bits
=====================================================================  =========================

A small test case showed the same: a register behind a mux on its clock gets no gate, whatever the
mux's select is held at, while one behind a buffer does. So synthesis takes no gate behind the port
clock mux, nor behind a reset that comes through the scan_mode bypass. The standard netlist is now
synthesized from two gating views and the muxes are put back afterwards (design specification,
Power recovery on the standard layout). The one-step equivalence proof of such a netlist against the
RTL found no relation between the registers in 9 minutes, so it is proved in three steps, which take
17 s on the placed netlist.

With at least 11 bits to an enable and no gate behind the RTL's gates, synthesis made 95 gates over
629 bits, at most eight flops each (runs/power_trials/gates_all.csv).

The three routed trials
-----------------------

=====================  =================================================  ===========  ===========
trial                  settings                                           115 MHz      140 MHz
=====================  =================================================  ===========  ===========
release_2_1            as released                                        26.636 mW    31.591 mW
tree                   buf_2/buf_4 leaves, buf_4/8/16 trunk, aim 0.18 ns  23.373 mW    27.717 mW
gates                  95 inferred gates, the released tree               24.082 mW    28.453 mW
both                   the tree and the 95 gates                          22.016 mW    26.022 mW
=====================  =================================================  ===========  ===========

Power by class at 115 MHz (mW; the 140 MHz figures are in the CSV files):

==========================================  ===========  ======  ======  ======
class                                       release_2_1  tree    gates   both
==========================================  ===========  ======  ======  ======
clock ports and muxes                       0.090        0.073   0.082   0.069
clock-tree buffers, all levels              6.69         3.70    5.64    3.73
clock gate cells                            0.010        0.010   0.266   0.268
flops on full clocks, no enable             8.72         8.58    8.32    8.17
flops on full clocks, with enable           3.16         3.09    0.81    0.79
flops behind the RTL's gates                0.05         0.05    0.04    0.04
flops behind inferred gates                 -            -       1.20    1.19
register ring stations (ring_clk)           0.34         0.33    0.34    0.33
spare flops                                 0.37         0.36    0.37    0.36
hold buffers                                0.09         0.08    0.09    0.10
combinational                               4.01         4.00    3.83    3.86
macros                                      3.09         3.09    3.09    3.10
total                                       26.64        23.37   24.08   22.02
==========================================  ===========  ======  ======  ======

The tree took 3.0 mW off the clock buffers. The gates took 2.3 mW off the enable flops and put 1.2 mW
back in the gated flops (the gated pointers and counters load often) and 0.26 mW in the gates, and the
gated clocks below each gate cost tree buffers of their own. Together they met both goals.

The gates that stay shut in reset
---------------------------------

The ``both`` netlist failed the reset check (``make reset-gates``): with the reset synchronizers
started at 0 and the resets low from time zero, 219 flops behind 63 inferred gates, and 27 behind the
RTL's spare and word gates, kept their random start values. Those 63 gates' enables are low in reset,
so the gates never open until the reset is released. We tried three ways to keep those gates:

* A netlist step that holds each inferred gate open in reset (GATE or not RESET_B through an
  sg13g2_nand2b_1). The equivalence checker compares every gate's enable as a point of its own, so the
  netlist and its copy without the cells differ wherever the reset is asserted: not proved.
* The same term on the gate's test enable instead: not proved, for the same reason.
* The functional copy with the reset-open cells against the gating views with the hints: 554 points
  differ, since the hints pair the gates with the enables that synthesis made.

Synthesis itself offers a gate held open in reset only for enables that are unknown in reset, and a
trial showed none for ours. So the 63 sets keep their multiplexer (``gating(except)`` in the standard
outline settings), and 32 gates over 224 bits stay (runs/power_trials/gates_kept.csv). The reset check
then passes on the synthesized, placed and routed netlists.

Closing the gap
---------------

Each trial below keeps the 32 gates and the sized tree, and adds one change:

=======  ===========================================================  ===========  ===========
trial    change                                                       115 MHz      140 MHz
=======  ===========================================================  ===========  ===========
except   none (the 63 sets on multiplexers)                           23.156 mW    27.438 mW
t3a      gates down to 2 bits, tree roots of buf_8                    23.380 mW    27.699 mW
t3d      tree roots of buf_8, a power weight at synthesis             23.350 mW    27.678 mW
t3c      tree roots of buf_8 (committed)                              22.986 mW    27.235 mW
t3e      tree roots of buf_4                                          23.030 mW    27.285 mW
t3f      tree roots of buf_8, placement density 0.60                  22.790 mW    27.027 mW
t3g      tree roots of buf_8, placement density 0.70                  23.048 mW    27.310 mW
t3i      t3f with a skew aim of 0.3 ns                                22.850 mW    27.092 mW
=======  ===========================================================  ===========  ===========

Gates down to 2 bits added 25 gates over 30 bits, whose cells cost more than they saved, and 10 more
flops failed the reset check. The power weight made the netlist 1% larger without more gates. The
buf_8 root saved 0.17 mW, mostly in the roots below the gates. A density of 0.60 saved another
0.20 mW in shorter clock and signal wires, but the floorplan check failed on it: with the cells packed
away from the south edge, the scan stitch left five chain ends 312 to 593 um from their scan pins,
against 300 um. So the committed settings are t3c's, with the density of 0.45. The differences of
about 0.1 mW between t3c, t3e, t3f, t3g and t3i are within what a change of tree topology moves.

The best layout that keeps every gated flop reset and passes the floorplan check, t3c, misses the
goals by 0.39 mW (1.7%) at 115 MHz and 0.44 mW (1.6%) at 140 MHz. What limits it is the 63 sets whose enables are low in reset: on
multiplexers their 405 flops cost about 1.1 mW against trial both (22.02 and 23.16 mW). Among the remaining ungated
enable registers, the six register ports' result words (96 bits, never loaded on the workload) would
save about 0.3 mW, but synthesis keeps them as they are and gives them no gate.

=====================================  ===========  ===========
t3c by class, 115 MHz                  mW           cells
=====================================  ===========  ===========
clock-tree buffers, all levels         3.74         581
clock gate cells                       0.10         39
flops on full clocks, no enable        8.39         1,629
flops on full clocks, with enable      2.32         564
flops behind inferred gates            0.62         224
combinational                          3.85         24,402
macros                                 3.09         6
total                                  22.99
=====================================  ===========  ===========

All gates under the corrected reset rule (trial all_gates)
----------------------------------------------------------

The reset rule that kept the 63 sets on multiplexers judged the check's flop model, which clears only on
an edge of RESET_B, not the library's flops, which clear on its level (design review, L2 revised). With
the rule corrected, the standard outline keeps no set on its multiplexer (``gating(except)`` empty):
synthesis makes 95 gates over 629 bits, 0 with a multiplexer, and the static reset check (``make
gate-reset``) finds 93 of them shut in reset and every one of the 682 flops behind a shut gate with its
own domain's asynchronous reset. Trial all_gates is that netlist with t3c's tree settings (tree roots of
buf_8), routed from synthesis in the main build folder at commit c154381.

=========================================  ======  ======  ===========  ========
class, 115 MHz (mW)                        t3c     both    all_gates    cells
=========================================  ======  ======  ===========  ========
clock-tree buffers, all levels             3.74    3.73    3.78         580
clock gate cells                           0.10    0.268   0.238        102
flops on full clocks, no enable            8.39    8.17    8.20         1,592
flops on full clocks, with enable          2.32    0.79    0.79         196
flops behind inferred gates                0.62    1.19    1.19         629
combinational                              3.85    3.86    3.79         23,764
macros                                     3.09    3.10    3.09         6
total                                      22.99   22.02   21.95
=========================================  ======  ======  ===========  ========

all_gates draws 21.950 mW at 115 MHz and 25.949 mW at 140 MHz in sign-off's power check, within the
goals of 22.6 and 26.8 mW by 0.65 and 0.85 mW (runs/power_trials/all_gates, written by make
power-classes). Full sign-off ran on it at both grades: every check passed, goals included, but the
record, whose figures had changed. Its setup slack at 140 MHz is +0.777 ns, back from release 2.2's
+0.086 ns. The release 2.2 path ran inside the asymmetry compensator's offset logic, whose cells that
netlist placed in two clusters about 260 um apart, and crossed between them five times with repair's
inverter pairs (depth 45 against 37); the clock arrivals at launch and capture (1.781 and 1.595 ns,
0.120 ns of CRPR) were those of release 2.0. With all 95 gates the placement keeps that logic together
and the worst path is again release 2.0's, from the timing error detector into the offset register.

On trial both, sign-off's RTL check failed on 22 registers fed from the RTL's unpacked register
arrays, whose 594 flip-flops it paired by search (design review, K4). Since commit 4b5dc16 the
standard's netlist names those flip-flops as the check reads them. The renaming changes no cell and no
connection, but the layout's tie-breaks follow the names, so the routed layout differs from all_gates:
1,019 spare cells as before, 555 hold cells against 372, adc_clk insertion delay 1.727 ns against
1.674 ns at the slow corner (make clock-report). Sign-off's RTL check passed on it with no register
unpaired (329 of 10,576 points rest on random cycles, in the equalizer's multiplier cone), and the
three-step proof passed on its placed and routed netlists.

What was not run
----------------

The trials ran sign-off's power check alone. Full sign-off ran on the ``gates``, ``both`` and
``all_gates`` layouts (every check passed on ``gates`` but the power goal, on ``both`` the RTL check
failed on 22 registers whose partners it did not find, for the cause given above, and on
``all_gates`` every check passed but the record) and runs on the release. Trial both's folders were
not kept. The trials' tree figures other than power were
read from the flow's reports, not from the clock report, except for ``both`` and ``t3c``. The
releases' own figures are in runs release_2_2 (32 gates) and release_2_3 (all 95 gates).
