===============  =====  ==========  ================  ==========  ================
unit             cells  mW 115 MHz  flops mW 115 MHz  mW 140 MHz  flops mW 140 MHz
===============  =====  ==========  ================  ==========  ================
u_adc_rst_sync   14     0.009       0.009             0.011       0.011
u_afe            65     0.140       0.108             0.167       0.128
u_asc            890    0.467       0.213             0.550       0.251
u_dec_rst_sync   16     0.007       0.007             0.007       0.007
u_eq             7773   4.639       3.201             5.536       3.835
u_fifo           1826   1.072       0.715             1.182       0.790
u_interp         5395   5.017       2.949             5.955       3.524
u_loop           5983   2.861       1.627             3.410       1.946
u_regring        2645   1.024       0.802             1.153       0.903
u_ring           3568   4.848       0.785             5.766       0.942
u_ring_rst_sync  11     0.002       0.002             0.002       0.002
u_servo          10     0.012       0.012             0.015       0.015
u_slicer         839    0.678       0.435             0.805       0.516
(clock trunk)    131    1.244       0.000             1.480       0.000
(fill)           73065  0.000       0.000             0.000       0.000
(spares)         1021   0.363       0.362             0.433       0.433
(top)            11     0.023       0.000             0.029       0.000
===============  =====  ==========  ================  ==========  ================
