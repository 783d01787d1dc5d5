# Deliberately wrong settings for the floorplan check's own test on the two-macro layout: the compact
# outline's starting utilization, which a layout at 53% cannot meet, so the check must fail on it.
source flow/settings.tcl
set floorplan(utilization) 0.683
