# Compact outline, first trial of the arrangement "column" at 1.5:1: the ring banks in a column west of the corridor,
# in two pairs whose pins face a channel that holds the capture registers, the FIFO banks stacked at the
# east edge. Each figure is derived in the design specification (Compact outline).

set outline(name) compact_column

# Core 1513.92 x 1009.26 um (3154 sites, 267 rows), die 1536.96 x 1031.94 um = 1,586,051 um2.
set outline(core_width) 1513.92
set outline(core_height) 1009.26

set floorplan(aspect) 1.5
set floorplan(aspect_tolerance) 0.01
# 423,564 um2 of placed scan netlist with spares and 620,180 um2 of macros on 1,527,940 um2 of core
set floorplan(utilization) 0.683
set floorplan(utilization_tolerance) 0.015

# Equalizer strip 96 um. Ring banks at x 96: bank 0 against the north edge (R0, pins south) and bank 1
# below it (MX, pins north) around a 99.72 um channel; bank 2 (R0) and bank 3 against the south edge
# (MX) around another; 43.02 um between bank 1 and bank 2, back to back. FIFO banks stacked at the east
# edge around a 101.53 um channel, the corridor between them and the ring column 315.36 um wide.
set macros(placement) {
    ring0 96.00 816.48 R0
    ring1 96.00 525.42 MX
    ring2 96.00 291.06 R0
    ring3 96.00 0.00 MX
    fifo0 828.00 551.88 R0
    fifo1 828.00 230.58 MX
}
set macros(pin_channel) 95.0

# Pin order: AFE at the middle of the west edge, decoder at the FIFO channel, ring pins centred between
# the ring column's east side and the east edge, servo west of the ring column, test like the ring pins.
set pins(rows) {
    afe left 515.97
    decoder right 512.455
    ring top 1030.56
    servo top 53.76
    test bottom 1030.56
}
set pins(decoder_span) {461.69 563.22}

set power(metal5_pitch) 52.92
set power(top_pitch) 75.6
set power(top_offset) 13.6

set place(density) 0.62

set spares(pitch_x) 270.0
set spares(pitch_y) 190.0
set spares(origin_x) 135.0
set spares(origin_y) 20.0
set spares(moves) {r3c3 {-50 40}}

set trial(spots) {
    ring_pins_north {96.00 716.76 512.64 816.48}
    ring_pins_south {96.00 191.34 512.64 291.06}
    ring_gap {96.00 482.40 512.64 525.42}
    corridor {512.64 0.00 828.00 1009.26}
    fifo_channel {828.00 450.35 1513.49 551.88}
}
