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

What the stage does
-------------------

`make eco-cones` compares the two synthesized netlists and finds exactly
the registers that the RTL change touches: the 11 new peak_fill flops and
the 11 result flops of station 5's register port whose read mux gained
the register. A structural comparison first flagged 2,415 registers,
because the second synthesis maps the whole netlist afresh, so the
comparison is by function on random patterns, and the equivalence check
of the final netlist against the new one decides.

eco/eco_layout.tcl then works on a copy of release 1.1's routed database:

1. It takes the fill out, builds the 188 cone gates and the 11 flops (as
   scan flops), moves the data inputs of the changed flops to the new
   cones, and sweeps the 54 gates of the old cones that nothing reads any
   more.
2. Cone inputs go to the net of their signal with room under the fanout
   limit of 8. Five signals had too little room (three bits of station 5's
   buffered register address, the FIFO's flush flag and wr_ptr[9]), so one
   new buffer takes each one's new loads.
3. The new flops go in two groups by position. No leaf near them had room,
   since the tree was built with clusters of 8, so each group gets a new
   leaf buffer, a copy of its neighbours' master, on the trunk net above
   them (clknet_8_13__f and clknet_8_14__f, 7 loads each before).
4. The flops join chain 7 ahead of u_regring.u_port5.result_q[6], the
   nearest adc_clk link. Reset and scan_en come from nets with room.
5. New cells are legalized with every start cell locked, the touched nets
   lose their wires, and incremental global routing, hold repair, detailed
   routing and antenna checks follow. The start's fill goes back where no
   new cell stands and new fill closes the gaps.
