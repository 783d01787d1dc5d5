# Deliberately wrong settings for the floorplan check's own test: they ask for channels between the
# macros wider than the flow builds, so the check must fail on them.
source flow/settings.tcl
set macros(channel) 60.0
