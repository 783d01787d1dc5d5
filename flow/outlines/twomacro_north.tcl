# Two-macro layout, trial arrangement "north": the ring macro against the north edge east of a 144 um
# equalizer strip, its pins facing south into the corridor, the FIFO macro in the south-east corner, its
# pins facing north into the east pocket beside the decoder pins.

set outline(name) twomacro_north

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
set floorplan(utilization) 0.53
set floorplan(utilization_tolerance) 0.015

set macros(placement) {
    ring0 144.00 748.44 R0
    fifo0 947.52 0.00 MX
}
set macros(pin_channel) 100.0

set pins(rows) {
    afe left 555.66
    decoder right 446.71
    ring top 1298.24
    servo top 77.76
    test bottom 557.28
}
set pins(decoder_span) {396.71 496.71}

set power(metal5_pitch) 52.92
set power(top_pitch) 75.6
set power(top_offset) 13.6

set place(density) 0.46

set spares(pitch_x) 260.0
set spares(pitch_y) 190.0
set spares(origin_x) 135.0
set spares(origin_y) 10.0
set spares(moves) {}

set trial(spots) {
    ring_pins {144.00 648.44 928.48 748.44}
    corridor {144.00 0.00 947.52 648.44}
    ring_gap {928.48 385.37 947.52 1088.64}
    fifo_channel {947.52 385.37 1633.01 485.37}
    east_pocket {947.52 485.37 1633.01 1088.64}
}
