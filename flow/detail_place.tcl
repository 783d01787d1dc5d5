# Placement repair and detailed placement, then the placement reports

source flow/common.tcl
load_stage 7_scan_stitch

set reports $build_dir/reports
file mkdir $reports

# The floorplan was sized for the netlist as placed here, before any repair.
lassign [placement_figures] scan_cells scan_area macro_area scan_utilization
lassign [spare_figures] spare_cells spare_area
set scan_utilization_bare [utilization_without_spares $scan_area $macro_area $spare_area]

set_routing_layers -signal $place(signal_layers)
estimate_parasitics -placement

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    fail "unconstrained endpoints"
}

# A buffer at every port, which sign-off asks for, then the repairs of slew, load and fanout.
buffer_ports -inputs -outputs
repair_design
detailed_placement
global_connect
check_supplies

if {[catch {check_placement -verbose -report_file_name $reports/placement_faults.txt} message]} {
    fail "illegal placement: $message"
}

estimate_parasitics -placement

lassign [placement_figures] placed_cells cell_area macro_area utilization
set figures [open $reports/placement.txt w]
puts $figures [format "placed_cells %d" $placed_cells]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "utilization_pct %.2f" $utilization]
puts $figures [format "scan_netlist_cells %d" $scan_cells]
puts $figures [format "scan_netlist_cell_area_um2 %.1f" $scan_area]
puts $figures [format "scan_netlist_utilization_pct %.2f" $scan_utilization]
puts $figures [format "spare_cells %d" $spare_cells]
puts $figures [format "spare_area_um2 %.1f" $spare_area]
puts $figures [format "placed_cells_without_spares %d" [expr {$placed_cells - $spare_cells}]]
puts $figures [format "utilization_without_spares_pct %.2f" [utilization_without_spares $cell_area $macro_area $spare_area]]
puts $figures [format "scan_netlist_cells_without_spares %d" [expr {$scan_cells - $spare_cells}]]
puts $figures [format "scan_netlist_utilization_without_spares_pct %.2f" $scan_utilization_bare]
foreach clock [all_clocks] {
    lassign [clock_slack $clock] worst total
    puts $figures [format "%s_worst_slack_ns %.3f" [get_name $clock] $worst]
    puts $figures [format "%s_tns_ns %.3f" [get_name $clock] $total]
}
close $figures

report_checks -path_delay max -group_path_count 5 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

write_verilog $build_dir/8_detail_place.v
save_stage 8_detail_place
