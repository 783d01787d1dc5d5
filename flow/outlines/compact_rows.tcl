# Compact outline, trial arrangement "rows" at 1.87:1: the standard's rows, lower. Ring banks 0 and 1
# against the north edge and 2 and 3 against the south edge, pins facing the corridor, the FIFO banks
# stacked at the east edge. Each figure is derived in the design specification (Compact outline).

set outline(name) compact_rows

# Core 1696.80 x 907.20 um (3535 sites, 240 rows), die 1719.84 x 929.88 um = 1,599,265 um2.
set outline(core_width) 1696.80
set outline(core_height) 907.20

set floorplan(aspect) 1.87
set floorplan(aspect_tolerance) 0.01
# 423,564 um2 of placed scan netlist with spares and 620,180 um2 of macros on 1,539,337 um2 of core
set floorplan(utilization) 0.678
set floorplan(utilization_tolerance) 0.015

# Equalizer strip 48 um, so that the gap between ring bank 1 and the FIFO widens to 89.28 um. The
# corridor between the ring rows is 522.66 um, less than the FIFO stack with its 101.53 um channel
# (540.07 um), so the FIFO banks overlap the ring rows' height.
set macros(placement) {
    ring0 48.00 714.42 R0
    ring1 504.96 714.42 R0
    ring2 48.00 0.00 MX
    ring3 504.96 0.00 MX
    fifo0 1010.88 502.74 R0
    fifo1 1010.88 181.44 MX
}
set macros(pin_channel) 95.0

set pins(rows) {
    afe left 464.94
    decoder right 463.315
    ring top 1326.48
    servo top 29.76
    test bottom 1326.48
}
set pins(decoder_span) {412.55 514.08}

set power(metal5_pitch) 52.92
set power(top_pitch) 75.6
set power(top_offset) 13.6

set place(density) 0.62

set spares(pitch_x) 240.0
set spares(pitch_y) 215.0
set spares(origin_x) 100.0
set spares(origin_y) 20.0
set spares(moves) {}

set trial(spots) {
    ring_pins_north {48.00 690.42 921.60 714.42}
    ring_pins_south {48.00 191.34 921.60 215.34}
    mouth_north {921.60 722.51 1010.88 907.20}
    mouth_south {921.60 0.00 1010.88 181.44}
    fifo_channel {1010.88 401.21 1696.37 502.74}
}
