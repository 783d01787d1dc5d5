Metal-only ECO on release 1.3: servo lock qualifier
====================================================

Release 1.4 changes servo_lock so that it reads 0 from the edge at which
servo_defect rises until the lock detector restarts its window with the
defect queue empty (design specification, Servo outputs). The change is
one pending register and an AND in front of servo_lock's D, built from
release 1.3's spare cells in Metal1 to Metal5 and their vias alone.

Goal for nets rerouted
----------------------

This goal was set before the first ECO run, from the mapping table
(eco/servo_lock_map.txt) against release 1.3's routed DEF and from the
record of release 1.2's ECO.

Nets whose pins change: 25.

- 9 new nets, the wires of the mapped netlist (eco/servo_lock_spares.v),
- 8 existing nets that gain pins: the six register outputs that the
  pending logic reads (sym_tags[0], sym_tags[1], sym_pair_valid,
  count_q[2:0]), in_defect_q, which also reaches the mask in cluster
  r5c0, and the spare flop's Q, which keeps its scan link,
- 8 nets that lose pins: seven tie nets of clusters r3c3 and r5c0, and the
  buffered copy of the lock flag at servo_lock's D, which now feeds the AND.

Hold and antenna repair: 6. Two spare delay cells, each on a net of the
change, add a net each and take their inputs off a tie net (4), and two
spare diodes on the two long nets move off their tie nets (2).

Neighbours that the detailed router rips up: 93. In release 1.2's ECO the
stage touched 341 nets and added 7,668 um of wire, and sign-off counted
442 nets rerouted, so 101 neighbours: 0.30 for each touched net, or 13.2
for each millimetre of new wire. This change touches few nets but adds
long wires through the corridor (the spare flop's Q runs about 1.2 mm to
r5c0, and in_defect_q and the queue count about 0.5 to 1.1 mm each). The
new wire, estimated pin to nearest pin from the placement, is 4.7 mm, so
we take the wire figure, 62 neighbours, and half as many again for the
denser corridor: 93.

Goal: nets_rerouted at most 25 + 6 + 93 = 124.
