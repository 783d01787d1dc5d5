# Two-macro layout, arrangement "north" as chosen from the trials: the ring macro against the north edge
# east of the equalizer strip, its pins facing south into the corridor, and the FIFO macro in the
# south-east corner, its pins facing north into the east pocket beside the decoder pins. Each figure is
# derived in the design specification (Two-macro layout).

set outline(name) twomacro

# the sample ring on one 1024x64 macro and the bit FIFO on one two-port 1024x32 macro
set ring_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set fifo_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set macros(ring_size) {784.48 336.46}
set macros(fifo_size) {685.49 385.37}

# The held-row record's valid bit is cleared while scan_en is high, so it must not shift chain data.
set scan(plain_flops) {u_ring.held_valid_q}

# Core 1633.44 x 1088.64 um (3403 sites, 288 rows), die 1656.48 x 1111.32 um = 1,840,880 um2.
set outline(core_width) 1633.44
set outline(core_height) 1088.64

set floorplan(aspect) 1.5
set floorplan(aspect_tolerance) 0.01
# 416,535 um2 of placed scan netlist with spares and 528,113 um2 of macros on 1,778,228 um2 of core
set floorplan(utilization) 0.53
set floorplan(utilization_tolerance) 0.015

# Equalizer strip 144 um. The ring macro against the north edge (R0, pins south) with 3.74 um to the
# core's edge, the corridor below it 748.44 um tall. The FIFO macro in the south-east corner (MX, pins
# north) with 0.43 um to the east edge; 19.04 um between the two in x, but 363.07 um in y.
set macros(placement) {
    ring0 144.00 748.44 R0
    fifo0 947.52 0.00 MX
}
set macros(pin_channel) 100.0

# Pin order: AFE at the middle of the west edge, decoder above the FIFO's pin edge, ring pins centred
# between the ring macro's east end and the east edge, servo west of the ring macro, test centred under
# the corridor.
set pins(rows) {
    afe left 555.66
    decoder right 446.71
    ring top 1298.24
    servo top 77.76
    test bottom 557.28
}
# Decoder pins and dec_clk lie between these heights in um on the east edge: the FIFO's pin channel.
set pins(decoder_span) {396.71 496.71}

set power(metal5_pitch) 52.92
set power(top_pitch) 75.6
set power(top_offset) 13.6

# The rows' uniform density is 0.327 (402,243 um2 of cells on 1,230,432 um2 of free rows); the standard
# keeps 13 points over its own 0.323, and so does this.
set place(density) 0.46

# The compact's staggered spare grid: rows 190 um apart, points 270 um apart, from 135 um east and 20 um
# north of the core's corner. 38 clusters, the farthest site 170.3 um from one.
set spares(pitch_x) 270.0
set spares(pitch_y) 190.0
set spares(origin_x) 135.0
set spares(origin_y) 20.0
set spares(moves) {}

set trial(spots) {
    ring_pins {144.00 648.44 928.48 748.44}
    corridor {144.00 0.00 947.52 648.44}
    ring_gap {928.48 385.37 947.52 1088.64}
    fifo_channel {947.52 385.37 1633.01 485.37}
    east_pocket {947.52 485.37 1633.01 1088.64}
}
