Release 1.1
===========

Release 1.1 of Butterwort-TR is commit 84da1b0. It is the block of release 1.0 with a 140 MHz
speed grade: one RTL, one floorplan and one routed layout, closed at 7.142 ns and signed off at
both 8.695 ns and 7.142 ns. It was signed off from a clean clone of that commit with an empty build
folder:

.. code-block:: text

    make signoff                                                                     70 min 10 s
    signoff run signoff/butterwort_tr.toml --release -j 7 --out build/signoff-release/butterwort_tr
    signoff run signoff/butterwort_tr_140.toml --release -j 7 --out build/signoff-release/butterwort_tr_140
                                                            (side by side)          17 min 44 s

``make signoff`` rebuilt everything from the committed files (benches, synthesis, layout to GDS,
the hand-off views and their read-back), ran the project's own checks and each one's fault case,
then sign-off for both configurations with ``--record``, then the path classes at both periods.
The release runs then applied the release bars to the same build, with nothing open in
signoff/pending. CI (``make ci``) passed on the same commit in 12.5 minutes (12 steps), and
``make model`` passed all eleven model runs.

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:     PASS  record       18 of 18 items passed
                   SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   PASS  record       18 of 18 items passed
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

    clock report rejects the late SRAM clock, as it must
    hold buffer check rejects the over-repaired layout, as it must
    scan shift rejects the short chain, as it must
    four-state reset check rejects the run without adc_rst_n, as it must
    view checks reject the missing pin, the missing clock arcs, the missing net and the wrong grade period, as they must
    gds check rejects the GDS without an SRAM master, as it must


Figures against the record
--------------------------

The ``--record`` runs left runs/signoff.csv unchanged: every figure of both configurations equals
the one recorded by run grade140_signoff (commit 9b0e266), and the routed DEF is the same file.
The release runs' record checks compared them.

=====================  ==============  ==============
figure                 115 MHz         140 MHz
=====================  ==============  ==============
adc_clk period         8.695 ns        7.142 ns
setup slack            +2.041 ns       +0.488 ns
hold slack             +0.136 ns       +0.136 ns
synthesized cells      24,550          24,550
cell area              446,319 um2     446,319 um2
die area               1,993,746 um2   1,993,746 um2
wire length            1,422,285 um    1,422,285 um
power, DVD 8x          25.09 mW        29.75 mW
channel rate           209.3 Mb/s      254.81 Mb/s
bit errors             0               0
timed endpoints        18,684          18,684
exceptions             20              20
multicycle paths       3               3
=====================  ==============  ==============

The hold figure is at the fast corner, whose SRAM view the kit gives for -55 C. Both grades time
the same layout, so hold, the clock trees and the area are the same; setup, power and the IR drop
follow the period.


Hand-off bundle
---------------

build/views holds the merged GDS, the abstract LEF, the routed netlist, the functional SDC at each
grade and the shift SDC, Liberty and SPEF at the slow, typical and fast corners, and the routed
hold cells by class:

.. code-block:: text

    class             cells   area_um2   share
    macro_pin           284     2781.5   0.62%
    input_port            5       43.5   0.01%
    domain_crossing      15      215.9   0.05%
    scan_chain           85      624.2   0.14%
    other               38      275.8   0.06%
    total               427     3940.9   0.88%

Every view read back: the abstract check, the timing-view check at all three corners (with the
140 MHz SDC's adc_clk at 7.142 ns), and the GDS check (one top cell, 57 cell masters with layout,
both SRAM masters).


Left out or unchecked
---------------------

The release commit carried the scan chain table generated from the release 1.0 layout (3,165
flops). ``make doc-tables`` on the release build gave 3,080 flops, 385 to a chain, and the table
and the integration notes were brought up to date after the release; nothing else that is
generated changed.

From the sign-off runs' own notes: the kit's extra DRC rules ran in the two ``make signoff`` runs
(28 minutes each) but not in the release runs, which leave them out for a release of over 10,000
cells; density was not checked in any run; the SRAMs are black boxes in DRC and LVS; 394 of 10,475 RTL compare points rest on 20,000 random cycles rather than a proof;
equivalence holds with scan_en at 0 and leaves the scan outputs out; the extraction rules are
nominal, and sign-off scales capacitance by 1.12 and 0.88 at the slow and fast corners; power
leaves glitches out. Four mutants survive that cannot change any port, one of them new with the
two-cycle read; the ring unit testbench rejects that one.

From the project's side: scan capture is timed only by the project's analysis; the fast SRAM view
is for -55 C; the banks' own cycle time at 7.142 ns is not given by their views or data and is
unchecked (design review G11); no bench case runs DVD 1x at the 140 MHz grade's W = 10.70; the
bench's stall run cannot judge a period below 7.0 ns; synchronizer MTBF at 140 MHz is not
computed.
