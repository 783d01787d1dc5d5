==========================  =====================  ========  ================  ================
cell or change              fJ per cycle at 47 fF  input fF  mW saved 115 MHz  mW saved 140 MHz
==========================  =====================  ========  ================  ================
sg13g2_buf_2                16.19                  2.45
sg13g2_buf_4                29.08                  3.46
sg13g2_buf_8                57.19                  8.00
sg13g2_buf_16               112.15                 15.92
leaf to buf_2 (488 cells)                                    0.825             1.005
trunk to buf_4 (114 cells)                                   0.535             0.652
==========================  =====================  ========  ================  ================
