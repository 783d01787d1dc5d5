==========================  =====================  ========  ================  ================
cell or change              fJ per cycle at 47 fF  input fF  mW saved 115 MHz  mW saved 140 MHz
==========================  =====================  ========  ================  ================
sg13g2_buf_2                16.19                  2.45
sg13g2_buf_4                29.08                  3.46
sg13g2_buf_8                57.19                  8.00
sg13g2_buf_16               112.15                 15.92
leaf to buf_2 (515 cells)                                    0.837             1.019
trunk to buf_4 (112 cells)                                   0.510             0.621
==========================  =====================  ========  ================  ================
