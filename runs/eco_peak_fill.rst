Peak-fill ECO on release 1.1
============================

Station 5 gained the peak-fill register (interface specification, Station
5, bit FIFO) as an ECO on release 1.1's routed database (commit 84da1b0).
The RTL and testbench change is eco/peak_fill.patch, applied to a copy under
build/eco/src, and eco/eco_layout.tcl builds the changed cones into the
routed block with every start cell locked.

Goals
-----

The goals in signoff/butterwort_tr_eco.toml and
signoff/butterwort_tr_eco_140.toml were set from the figures below and
committed before the ECO's first run.

The cones come from `make eco-cones`: the patched RTL synthesized by the
base's script, both netlists evaluated on 65,536 random patterns with every
register output, port and macro output named alike.

==============================================  =======
cones (build/eco/cones.txt)                      count
==============================================  =======
registers added (peak_fill[10:0])                11
registers changed (u_port5.result_q[10:0])       11
cone gates                                       188
nets driven by cone gates and new flops          199
existing nets the cones read                     80
==============================================  =======

The same script run on release 1.1 with no logic change (`make eco-null`)
added, removed and moved no cell and rerouted no net. It took the fill out
and put all 75,322 fill cells back, the router found nothing to do, and the
antenna repair of the global routes only added jumpers to guides whose nets
keep their detailed wires. A probe of the frozen check on release 1.1's
DEF with one fill cell renamed counted no cell added or removed, so fill
does not enter the figures.

Cells added, at most 245:

- 199 cone cells (188 gates and 11 flops),
- 22 hold cells, two for each new flop (the flops' scan links are short
  and the fast corner has 0.22 ns of skew between leaves),
- 20 antenna diodes, one for every ten new nets,
- 4 buffers, for two clock leaves, one scan_en net and one reset net, if
  no existing net near the flops has room,
- nothing from the script itself (the run without a logic change).

Nets rerouted, at most 605:

- 245 nets of the new cells above,
- 158 existing nets whose pins change: the 80 nets that the cones read, the
  11 old data nets of the changed registers, up to 6 clock, scan_en and
  reset nets, the scan link that the new flops join, and up to 60 input
  nets of swept gates,
- half as many again (202) for neighbours that the detailed router rips
  up and for long nets that antenna repair reroutes,
- nothing from the script itself.

Cells moved: 0, since every start cell is locked while the new cells are
legalized.
