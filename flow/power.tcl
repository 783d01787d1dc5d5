# Power grid

source flow/common.tcl
load_stage 3_pins

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $power(rail_width) -followpins
# Metal1 rails, horizontal Metal5 stripes and vertical TopMetal1 stripes, which are the block's supply
# pins. The Metal5 stripes run midway between two rails, clear of the pads of the rails' via stacks to
# TopMetal1, and their pitch is a whole number of rows so that every stripe lands between rails.
add_pdn_stripe -grid core -layer Metal5 -width $power(metal5_width) -pitch $power(metal5_pitch) \
    -offset [expr {($floorplan(row_height) - $power(metal5_width)) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $power(top_width) -pitch $power(top_pitch) \
    -offset $power(top_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The core's Metal5 stripes cross the SRAMs and drop vias onto their upright Metal4 supply pins.
define_pdn_grid -name sram -macro -cells [list $ring_master $fifo_master] -grid_over_pg_pins
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

check_supplies

save_stage 4_power
