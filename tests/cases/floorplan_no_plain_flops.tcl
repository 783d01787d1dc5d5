# Deliberately wrong settings for the floorplan check's own test on the two-macro layout: no register
# kept out of scan, so the held-row record's plain flop must fail the scan rule.
source flow/settings.tcl
set scan(plain_flops) {}
