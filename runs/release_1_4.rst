Release 1.4
===========

Release 1.4 of Butterwort-TR is commit 275a65a. It is release 1.3's routed layout with the servo
lock qualifier wired from spare cells in Metal1 to Metal5 and their vias (run record metal_eco).
It was signed off from a clean clone of that commit with an empty build folder:

.. code-block:: text

    make signoff                                                                          33 min 33 s
    signoff run signoff/butterwort_tr.toml --release -j 7 --out build/signoff-release/butterwort_tr
    signoff run signoff/butterwort_tr_140.toml --release -j 7 --out build/signoff-release/butterwort_tr_140
                                                        (side by side, 60 s apart)        11 min
    signoff run signoff/butterwort_tr_metal.toml --release -j 7 --out build/signoff-release/butterwort_tr_metal
    signoff run signoff/butterwort_tr_metal_140.toml --release -j 7 --out build/signoff-release/butterwort_tr_metal_140
                                                        (side by side, 60 s apart)         6 min

``make signoff`` ran the unit benches and the top-level runs, synthesized the RTL and built
release 1.3's layout to GDS with its pictures and views, applied release 1.4's patch to a copy,
ran the servo_lock unit bench and its three faulty masks, synthesized the patched copy, checked
the mapping table against the rebuilt layout, built the fix on the rebuilt routed database to GDS
with its views, and ran the project's own checks and each one's fault case on both layouts: the
clock report, hold buffers, scan shift, four-state reset, the spare-cell report, the base layers
against the committed digest (the rebuilt layout and the ECO's alike), and for the fix the mask
list, the rerouted nets, the spare report against the mapping table and the pictures. It then
signed off the two base configurations side by side and the two metal configurations side by
side, each with ``--record``, which wrote the metal rows of runs/signoff.csv and gave the base
rows again unchanged, and ended with the path classes of both layouts. The release runs applied
the release bars to the same build, with no pending item (no signoff/pending file).

.. code-block:: text

    make signoff:  SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_metal: 30 passed; not applicable: rebuilt, levels, faults, record
                   SIGNOFF PASS butterwort_tr_metal_140: 30 passed; not applicable: rebuilt, levels, faults, record
    --release:     SIGNOFF PASS butterwort_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_metal: 31 passed; not applicable: rebuilt, levels, faults
                   SIGNOFF PASS butterwort_tr_metal_140: 31 passed; not applicable: rebuilt, levels, faults
                   PASS  record       18 of 18 items passed   (each of the four)

    butterwort_tr_metal:
    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed     (cells added, removed, moved, resized 0; nets rerouted 27)
    PASS  equiv        6 of 6 items passed     (no exception; spare_r3c3_flop_adc0 matched u_servo.pending_q)
    PASS  rtl          7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

    eco: 10 spare cells used, 9 nets made, 25 nets touched
    eco: new paths, worst setup 4.889 ns, worst hold 0.449 ns
    PASS  base layers of build/eco/flow/12_finish.def match doc/base_layers.txt: 104042 components
    PASS  only the drawing layers of Metal1 to Metal5 and Via1 to Via4 changed
    PASS  placements of library cells in butterwort_tr: 104042 in the start, 0 differ
    PASS  nets that differ and have two pins or more are routed: 27 of 27
    PASS  table pins on their nets: 29 pins of 10 spare cells
    PASS  spares in no table that keep the rules of unused ones: 1008
    SCAN SHIFT PASS: 8 chains, 862 shift cycles
    RESET X PASS (patched RTL, its synthesized netlist, the ECO's routed netlist)

The base configurations gave release 1.3's figures again, figure for figure, on the layout that
the head rebuilt from 275a65a, whose base layers match the committed digest. The metal
configurations' figures are in the run record metal_eco (Before and after) and in the README.
CI passed on a clean clone of 275a65a in 403 s (21 steps).

Not run or not checked, as in release 1.3: the kit's extra DRC rules ran in ``make signoff`` but
the release runs leave them out, and density is unchecked. The DVD 1x run at 140 MHz runs on the
head's RTL only, since it judges lock from servo_lock.
