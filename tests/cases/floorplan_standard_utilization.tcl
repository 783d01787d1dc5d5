# Deliberately wrong settings for the floorplan check's own test on the compact outline: the standard
# outline's starting utilization, which the compact layout cannot meet, so the check must fail on it.
source flow/settings.tcl
set floorplan(utilization) 0.53
