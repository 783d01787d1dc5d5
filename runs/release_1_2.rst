Release 1.2
===========

Release 1.2 of Butterwort-TR is commit 5ef8fdd. It is release 1.1's routed block with the
peak-fill register of station 5 (interface specification, Station 5) built in as a functional
ECO (run record eco_peak_fill). The same commit still builds and signs off release 1.1's own
layout. It was signed off from a clean clone of that commit with an empty build folder:

.. code-block:: text

    make signoff                                                                     29 min 59 s
    signoff run signoff/butterwort_tr.toml --release -j 4 --out build/signoff-release/butterwort_tr
    signoff run signoff/butterwort_tr_140.toml --release -j 4 --out build/signoff-release/butterwort_tr_140
    signoff run signoff/butterwort_tr_eco.toml --release -j 4 --out build/signoff-release/butterwort_tr_eco
    signoff run signoff/butterwort_tr_eco_140.toml --release -j 4 --out build/signoff-release/butterwort_tr_eco_140
                                                       (side by side, 20 s apart)   14 min 23 s

``make signoff`` rebuilt release 1.1 from the committed files (benches, synthesis, layout to GDS,
the hand-off views and their read-back) and ran the project's own checks and each one's fault
case on it. It then applied the patch, ran the station 5 unit testbench and its two faulty
register files, synthesized the patched RTL, found the cones, ran the ECO stage on release 1.1's
routed database, drew the ECO picture, wrote the ECO's views and read each one back, and ran the
view checks' fault cases on them. Then came sign-off of both base configurations side by side
with ``--record``, the path classes of release 1.1, sign-off of both ECO configurations side by
side with ``--record``, and last the ECO's own checks (the except list against the change report,
clock report, hold buffers, scan shift, four-state reset) and its path classes at both periods.
The release runs then applied the release bars to the same build, with no pending item (no
signoff/pending file).

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_eco_140: 30 passed; not applicable: rebuilt, levels, faults, record
    --release:     PASS  record       18 of 18 items passed
                   SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   PASS  record       18 of 18 items passed
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   PASS  record       18 of 18 items passed
                   SIGNOFF PASS butterwort_tr_eco: 31 passed; not applicable: rebuilt, levels, faults
                   PASS  record       18 of 18 items passed
                   SIGNOFF PASS butterwort_tr_eco_140: 31 passed; not applicable: rebuilt, levels, faults

    ECO sign-off, 115 MHz:
    PASS  frozen       8 of 8 items passed
    PASS  goals        6 of 6 items passed
          cells_moved 0 (at most 0), cells_added 206 (at most 245), nets_rerouted 442 (at most 605)
    PASS  equiv        6 of 6 items passed   (3,091 registers against the patched netlist)
    PASS  rtl          7 of 7 items passed   (against the patched RTL)

    ok    signoff/butterwort_tr_eco.toml: the except list matches the ECO's changes
    ok    signoff/butterwort_tr_eco_140.toml: the except list matches the ECO's changes
    PASS  adc_clk slow insertion delay 1.943 ns (mean 1.836), at most 2.7
    PASS  adc_clk slow skew 0.216 ns over 2484 sinks with 6 SRAM clock pins, at most 0.6
    PASS  hold buffers 0.88% of the standard-cell area (427 cells, 3940.9 um2), limit below 8%
    PASS chain 7: 396 flops, 460 bits shifted out intact
    SCAN SHIFT PASS: 8 chains, 856 shift cycles
    RESET X PASS     (patched RTL, ECO netlist, ECO routed netlist)

CI (``make ci``, 18 steps) passed on a clean clone of the same commit in 5 minutes 22 seconds,
with an empty HOME.


Figures against the record
--------------------------

The base configurations' ``--record`` runs left their rows of runs/signoff.csv unchanged: every
figure equals the one recorded for release 1.1. The ECO configurations had no rows yet, so their
``--record`` runs wrote them, and the release runs compared against those.

=====================  ==============  ==============  ==============  ==============
figure                 1.1, 115 MHz    1.1, 140 MHz    1.2, 115 MHz    1.2, 140 MHz
=====================  ==============  ==============  ==============  ==============
adc_clk period         8.695 ns        7.142 ns        8.695 ns        7.142 ns
setup slack            +2.041 ns       +0.488 ns       +1.944 ns       +0.391 ns
hold slack             +0.136 ns       +0.136 ns       +0.136 ns       +0.136 ns
synthesized cells      24,550          24,550          24,606          24,606
cell area              446,319 um2     446,319 um2     448,258 um2     448,258 um2
die area               1,993,746 um2   1,993,746 um2   1,993,746 um2   1,993,746 um2
wire length            1,422,285 um    1,422,285 um    1,429,953 um    1,429,953 um
power, DVD 8x          25.09 mW        29.75 mW        25.13 mW        29.80 mW
channel rate           209.3 Mb/s      254.81 Mb/s     209.3 Mb/s      254.81 Mb/s
bit errors             0               0               0               0
timed endpoints        18,684          18,684          18,750          18,750
exceptions             20              20              20              20
multicycle paths       3               3               3               3
=====================  ==============  ==============  ==============  ==============


Hand-off bundle
---------------

build/eco/views holds release 1.2's views, and build/views release 1.1's: the merged GDS, the
abstract LEF, the routed netlist, the functional SDC at each grade and the shift SDC, Liberty and
SPEF at the slow, typical and fast corners (each corner written in a session of its own), and the
routed hold cells by class. Every view of both read back: the abstract check, the timing-view
check at all three corners (with the 140 MHz SDC's adc_clk at 7.142 ns), and the GDS check (one
top cell, 57 cell masters with layout, both SRAM masters). The view checks rejected their faulty
inputs on both. ``make eco-doc-tables`` on the release build gave pins.rst and scan_chains.rst
exactly as committed (3,091 flops, chain 7 with 396).


Left out or unchecked
---------------------

From the sign-off runs' own notes: the kit's extra DRC rules ran in the four ``make signoff``
runs (9 to 11 minutes each, the ECO's the longer) but not in the release runs, which leave them out for a release of
over 10,000 cells; density was not checked in any run; the SRAMs are black boxes in DRC and LVS;
325 of 10,645 RTL compare points of the ECO (328 of 10,612 of release 1.1) rest on 20,000 random
cycles rather than a proof; equivalence holds with scan_en at 0 and leaves the scan outputs out;
the extraction rules are nominal, and sign-off scales capacitance by 1.12 and 0.88 at the slow
and fast corners; power leaves glitches out. The same three mutants survive on both RTLs, none
in the ECO's logic.

From the project's side: scan capture is timed only by the project's analysis; the fast SRAM view
is for -55 C; the banks' own cycle time at 7.142 ns is not given by their views or data and is
unchecked (design review G11); the DVD 1x case at 140 MHz runs release 1.1's RTL, not the patched
copy; the peak-fill register has no read-and-clear, so a peak between a read and the clearing
write is lost (design review P3); its one-edge meetings are checked by the unit testbench only
(design review E5); the bench's stall run cannot judge a period below 7.0 ns; synchronizer MTBF
at 140 MHz is not computed.
