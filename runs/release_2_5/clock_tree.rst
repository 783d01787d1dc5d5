=====  =============  =====  ==========  ==========
part   cell           cells  mW 115 MHz  mW 140 MHz
=====  =============  =====  ==========  ==========
leaf   sg13g2_buf_16  9      0.232       0.275
leaf   sg13g2_buf_2   311    1.553       1.853
leaf   sg13g2_buf_4   54     0.334       0.399
leaf   sg13g2_buf_8   114    0.574       0.682
trunk  sg13g2_buf_16  21     0.426       0.506
trunk  sg13g2_buf_4   15     0.060       0.072
trunk  sg13g2_buf_8   78     0.697       0.835
=====  =============  =====  ==========  ==========
