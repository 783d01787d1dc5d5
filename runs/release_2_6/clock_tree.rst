=====  =============  =====  ==========  ==========
part   cell           cells  mW 115 MHz  mW 140 MHz
=====  =============  =====  ==========  ==========
leaf   sg13g2_buf_16  7      0.177       0.216
leaf   sg13g2_buf_2   336    1.535       1.831
leaf   sg13g2_buf_4   50     0.393       0.470
leaf   sg13g2_buf_8   122    0.646       0.766
trunk  sg13g2_buf_16  16     0.344       0.415
trunk  sg13g2_buf_4   10     0.052       0.061
trunk  sg13g2_buf_8   86     0.811       0.963
=====  =============  =====  ==========  ==========
