Release 1.0
===========

Release 1.0 of Butterwort-TR is commit f0d1dd6 (no tag marks it in this repository). It was
signed off from a clean clone of that commit with an empty build folder:

.. code-block:: text

    make signoff SIGNOFF_FLAGS=--record                                   40 min 17 s
    signoff run signoff/butterwort_tr.toml --release -j 8 --out build/signoff-release   14 min 7 s

``make signoff`` rebuilt everything from the committed files (benches,
synthesis, layout to GDS, the hand-off views and their read-back), ran the
project's own checks and each one's fault case, then the sign-off run and
the path reports. The release run then applied the release bars to the
same build, with nothing open in signoff/pending. CI (``make ci``) passed
on the same commit in 7 minutes, and ``make model`` passed all eleven model
runs (those with a rule broken on purpose each gave their counterexample).

.. code-block:: text

    make signoff:   SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:      PASS  record       17 of 17 items passed
                    SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    clock report rejects the late SRAM clock, as it must
    hold buffer check rejects the over-repaired layout, as it must
    scan shift rejects the short chain, as it must
    four-state reset check rejects the run without adc_rst_n, as it must
    view checks reject the missing pin, the missing clock arcs and the missing net, as they must
    gds check rejects the GDS without an SRAM master, as it must


Figures against the record
--------------------------

The ``--record`` run left runs/signoff.csv unchanged: every figure equals
the one recorded by closure_hold_eco, and the release run's record check
compared all of them.

=====================  ==============  ==============
figure                 runs/signoff    release
=====================  ==============  ==============
setup slack            +1.029 ns       +1.029 ns
hold slack             +0.132 ns       +0.132 ns
synthesized cells      24,301          24,301
cell area              449,235 um2     449,235 um2
die area               1,993,746 um2   1,993,746 um2
wire length            1,419,305 um    1,419,305 um
power, DVD 8x          25.25 mW        25.25 mW
channel rate           209.3 Mb/s      209.3 Mb/s
bit errors             0               0
timed endpoints        19,194          19,194
exceptions             18              18
=====================  ==============  ==============

The hold figure is at the fast corner, whose SRAM view the kit gives for
-55 C. The routed DEF is the same file as in closure_hold_eco, and the GDS
differs from that run's only in the date fields of its library and
structure headers. The generated pin and scan chain tables came out the
same as the committed ones.


Hand-off bundle
---------------

build/views holds the merged GDS, the abstract LEF, the routed netlist, the
SDC of both modes, Liberty and SPEF at the slow, typical and fast corners,
and the routed hold cells by class:

.. code-block:: text

    class             cells   area_um2   share
    macro_pin           352     4223.9   0.94%
    input_port            3       30.8   0.01%
    domain_crossing      19      225.0   0.05%
    scan_chain           82      649.6   0.14%
    other               22      166.9   0.04%
    total               478     5296.2   1.18%

Every view read back: the abstract check, the timing-view check at all
three corners, and the GDS check (one top cell, the die, 55 cell masters
with layout, four and two SRAMs as placed).


Left out or unchecked
---------------------

From the sign-off run's own notes: the kit's extra DRC rules and density
were not run (a release of over 10,000 cells); the SRAMs are black boxes in
DRC and LVS; 462 of 10,867 RTL compare points rest on 20,000 random cycles
rather than a proof; equivalence holds with scan_en at 0 and leaves the
scan outputs out; shift mode was not searched for crossings; the
extraction rules are nominal, and sign-off scales capacitance by 1.12 and
0.88 at the slow and fast corners; power leaves glitches out.

From the project's side: scan capture is timed only by the project's
analysis; the fast SRAM view is for -55 C; the layout stages and the timing
models use the kit's cell Liberty, sign-off the platform's earlier
revision; and the three mutants that survive cannot change any port.
