# Butterwort-TR functional mode at the 140 MHz speed grade (scan_mode = 0, scan_en = 0): the functional
# constraints with adc_clk at 7.142 ns. The other clocks and every port budget keep their values in ns.

set speed_grade_adc_period 7.142
source [file join [file dirname [info script]] func.sdc]
