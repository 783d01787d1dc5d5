==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================
group               unit       stem                       width  polarity  duty 115 MHz  never 115 MHz  rare 115 MHz  clock_pin_uw 115 MHz  slack_ns  gate_slack_ns  saved_uw 115 MHz  saved_uw 140 MHz
==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================
e9                  u_regring  u_port4.result_q           16     low       0.000         9              7             61.877                4.811     4.411          55.791            67.919
e10                 u_regring  u_port1.result_q           16     low       0.003         11             5             61.877                4.562     4.162          55.632            67.763
e19                 u_regring  u_port5.result_q           15     high      0.000         15             0             58.010                4.644     4.244          52.226            63.577
e18                 u_regring  u_port3.result_q           15     low       0.000         13             2             58.010                4.947     4.547          52.216            63.568
e20                 u_regring  u_port2.result_q           13     low       0.001         6              7             50.275                4.152     3.752          45.073            54.871
e8                  u_ring     u_read.second_q +1         16     low       0.438         1              0             61.877                4.073     3.673          37.386            45.873
e47                 u_slicer   u_regs.corrected_symbols   7      high      0.000         6              1             27.071                3.818     3.418          23.689            28.838
e48                 u_loop     u_fd.held_gap              7      low       0.000         7              0             27.074                1.462     1.062          23.688            28.837
e46                 u_regring  u_port0.result_q           7      low       0.000         0              7             27.071                4.677     4.277          23.679            28.827
e49                 u_fifo     u_regs.peak_fill           6      low       0.000         5              1             23.204                3.816     3.416          20.117            24.490
e50                 u_slicer   u_regs.words_packed        6      low       0.045         1              5             23.204                3.324     2.924          19.623            23.916
e53                 u_loop     u_regs.lock_loss_count     5      high      0.000         5              0             19.337                2.874     2.474          16.552            20.149
e52                 u_fifo     u_regs.peak_fill           5      low       0.000         5              0             19.337                3.849     3.449          16.550            20.147
e63                 u_loop     pass_length                4      low       0.000         4              0             15.469                4.448     4.048          12.981            15.803
e65                 u_ring     u_control.run_len_q        4      low       0.000         4              0             15.469                1.292     0.892          12.981            15.803
e4                  u_regring  u_station5.result_q +1     17     high      0.001         15             2             14.291                36.792    36.392         12.900            12.897
e5                  u_regring  u_station5.buffer_data +1  17     high      0.001         16             1             14.291                36.955    36.555         12.899            12.897
e6                  u_regring  u_station2.result_q +1     17     high      0.003         8              9             14.291                36.670    36.270         12.876            12.870
e7                  u_regring  u_station1.result_q +1     17     high      0.014         11             5             14.291                36.922    36.522         12.760            12.762
e11                 u_regring  u_station4.result_q        16     high      0.001         9              7             13.451                36.674    36.274         12.129            12.127
e13                 u_regring  u_station4.buffer_data     16     high      0.001         16             0             13.451                37.067    36.667         12.128            12.127
e12                 u_regring  u_station3.result_q        16     high      0.001         13             3             13.451                36.724    36.324         12.123            12.120
e14                 u_regring  u_station0.result_q        16     high      0.002         2              14            13.451                36.899    36.499         12.113            12.109
e16                 u_regring  u_station2.buffer_data     16     low       0.003         16             0             13.451                36.668    36.268         12.108            12.103
e17                 u_regring  u_station1.buffer_data     16     low       0.014         16             0             13.451                36.517    36.117         11.981            11.983
e22                 u_regring  u_station3.buffer_data     11     high      0.001         11             0             9.248                 36.315    35.915         8.247             8.245
e25                 u_regring  u_station0.buffer_data +1  11     high      0.002         10             1             9.247                 20.015    19.615         8.243             8.241
e40                 u_regring  u_station4.buffer_reg +1   9      low       0.001         6              3             7.566                 36.390    35.990         6.699             6.699
e35                 u_regring  u_station0.buffer_reg +1   9      low       0.001         4              5             7.566                 19.502    19.102         6.699             6.698
e38                 u_regring  u_station5.buffer_reg +1   9      low       0.001         5              4             7.566                 35.528    35.128         6.698             6.697
e37                 u_regring  u_station3.buffer_reg +1   9      low       0.001         5              4             7.566                 35.824    35.424         6.697             6.696
e39                 u_regring  u_station2.buffer_reg +1   9      low       0.003         4              5             7.567                 35.386    34.986         6.686             6.682
e36                 u_regring  u_station1.buffer_reg +1   9      high      0.014         4              5             7.566                 35.544    35.144         6.622             6.622
total worth a gate                                        382                            263            103           750.9                                          648.8             751.0
other 122 groups                                          406                            250            97            621.3
==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================
