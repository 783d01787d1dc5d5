# Butterwort-TR layout settings, by stage

# design and kit
set design_top butterwort_tr
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/butterwort_tr.v"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The technology and cell LEFs are the flow platform's, because sign-off reads the layout with them. Its via
# rules are named otherwise than those of the kit's own technology LEF.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set corner slow_1p08V_125C
# The cells' timing views are the flow platform's, which sign-off reads too, so that every stage repairs
# against the delays that sign-off judges. The kit ships a later revision of the same views.
set cell_lib_dir $platform_dir/lib
set cell_lib $cell_lib_dir/sg13g2_stdcell_$corner.lib
# the six-macro outlines' masters; an outline may name others
set ring_master RM_IHPSG13_1P_512x32_c2_bm_bist
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist

set flow_sdc constraints/layout.sdc

# floorplan, common to every outline
set floorplan(site) CoreSite
set floorplan(site_width) 0.48
set floorplan(row_height) 3.78
set floorplan(margin_x) 11.52
set floorplan(margin_y) 11.34

# macros, common to every outline
# Channels between macros are at least this wide.
set macros(channel) 40.0
# Rows stop this far from a macro, so that its pins keep room for their first vias.
set macros(row_halo) 4.8
# sizes in um of the masters above, which each outline's macro placement is derived from (checked against
# the LEFs in flow/macros.tcl)
set macros(ring_size) {416.64 191.34}
set macros(fifo_size) {685.49 219.77}

# tracks, in step with the cells' pins
set tracks(Metal1) {0.48 0.42}
set tracks(Metal2) {0.48 0.42}
set tracks(Metal3) {0.48 0.42}
set tracks(Metal4) {0.48 0.42}
set tracks(Metal5) {0.48 0.42}
set tracks(TopMetal1) {2.28 2.28}

# pins
set pins(vertical_layer) Metal2
set pins(horizontal_layer) Metal3
set pins(pitch_x) 2.88
set pins(pitch_y) 2.52

# power grid; the stripes' pitch and offset are each outline's
set power(rail_width) 0.44
set power(metal5_width) 1.0
set power(top_width) 2.2

# placement; the density is each outline's
set place(signal_layers) Metal2-Metal5

# spare cells; the grid of clusters is each outline's
set spares(prefix) spare_
set spares(width) 26.88
set spares(rows) 5
set spares(reach) 200.0
# Rows this close to an SRAM's pin edge take the macro-pin hold cells.
set spares(pin_keepout) 24.0
set spares(pin_edge_reach) 100.0
set spares(pin_edge_delays) 2
# A cluster gets a flop of another domain where that many of its flops lie within reach.
set spares(domain_flops) 10
set spares(tie_loads) 8
set spares(gates) {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv0 sg13g2_inv_1
    inv1 sg13g2_inv_1
    and2 sg13g2_and2_1
    or2 sg13g2_or2_1
    xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    buf0 sg13g2_buf_1
    buf1 sg13g2_buf_1
    buf4 sg13g2_buf_4
    delay0 sg13g2_dlygate4sd3_1
    delay1 sg13g2_dlygate4sd3_1
}
set spares(diodes) 2
set spares(diode) sg13g2_antennanp
set spares(flop) sg13g2_sdfrbpq_1
set spares(adc_flops) 2
set spares(tie_low) sg13g2_tielo
set spares(tie_high) sg13g2_tiehi
# Four more adc_clk flops where port and status registers gather, each at the cluster nearest the ports
# or registers named.
set spares(extra_adc) {
    ports servo_*
    ports afe_*
    flops u_regring.u_station5.*
    flops u_fifo.u_write.*
}
# scan
set scan(chains) 8
# Registers named here stay plain flops and join no chain.
set scan(plain_flops) {}
set scan(band_width) 60.0
# Heads and tails stay this close to their scan pins, so that the port paths are short.
set scan(end_reach) 300.0
set scan(flops) {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# timing corners from the clock tree on, each with the macros' own view
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
set sram_corner(slow_1p08V_125C) slow_1p08V_125C
# The kit characterizes its SRAMs fast at -55 C, not -40 C.
set sram_corner(fast_1p32V_m40C) fast_1p32V_m55C

# clock trees
# The kit's fanout limit of 8 binds clock nets too, so no sink cluster may be larger.
set cts(cluster_size) 8
set cts(buffer_distance) 400.0
set cts(max_skew) 0.15
set cts(buffers) {sg13g2_buf_8 sg13g2_buf_16}
set cts(root_buffer) sg13g2_buf_16
set cts(setup_margin) 0.05

# hold
# IHP's SRAMs need more hold margin than the flops, and one margin serves both.
set hold(margin) 0.1
set hold(max_area_pct) 8.0

# hold ECO on the routed block
# The routed wires took the fast-corner hold slack into the SRAM pins from the margin down to about 0.03 ns,
# and the SRAMs' fast view is for -55 C: the ECO restores the margin on the extracted wires.
set eco(hold_margin) 0.1
set eco(max_buffer_pct) 2.0
# the kit's cut resistances in ohms, which the technology LEF leaves out
set eco(cut_resistance) {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# routing
set route(signal_layers) Metal2-Metal5
set route(bottom_layer) Metal1
set route(top_layer) Metal5
# Metal2 is kept freer than the rest, since pin access crowds it, and routing runs in under half the time.
set route(layer_adjustment) {Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(diode) sg13g2_antennanp
set route(antenna_margin) 10

# finishing
# Decap cells break the kit's Metal1 spacing rule, so the rows get plain fill only.
set finish(fillers) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the outline's own settings: outline, macro placement and the floorplan check's rules for it, pin order,
# power-grid offsets, spare grid and placement density, and where it differs, the macro masters and the
# registers kept out of scan
set outline_file [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "flow/outlines/standard.tcl"}]
source $outline_file
set sram_masters [list $ring_master $fifo_master]
