===============  =====  ==========  ================  ==========  ================
unit             cells  mW 115 MHz  flops mW 115 MHz  mW 140 MHz  flops mW 140 MHz
===============  =====  ==========  ================  ==========  ================
u_adc_rst_sync   30     0.010       0.009             0.012       0.011
u_afe            63     0.139       0.106             0.166       0.127
u_asc            901    0.446       0.210             0.525       0.247
u_dec_rst_sync   10     0.007       0.007             0.007       0.007
u_eq             7803   4.631       3.203             5.527       3.838
u_fifo           1877   1.056       0.717             1.165       0.792
u_interp         5430   5.083       2.958             6.033       3.534
u_loop           6225   2.885       1.663             3.440       1.988
u_regring        2703   1.030       0.796             1.161       0.896
u_ring           3670   4.943       0.792             5.878       0.950
u_ring_rst_sync  8      0.002       0.002             0.002       0.002
u_servo          15     0.012       0.011             0.015       0.014
u_slicer         875    0.705       0.435             0.838       0.516
(clock trunk)    128    1.263       0.000             1.501       0.000
(fill)           73565  0.000       0.000             0.000       0.000
(spares)         1020   0.366       0.366             0.438       0.438
(top)            11     0.023       0.000             0.028       0.000
===============  =====  ==========  ================  ==========  ================
