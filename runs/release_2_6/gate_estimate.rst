==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================
group               unit       stem                       width  polarity  duty 115 MHz  never 115 MHz  rare 115 MHz  clock_pin_uw 115 MHz  slack_ns  gate_slack_ns  saved_uw 115 MHz  saved_uw 140 MHz
==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================
e12                 u_regring  u_port5.result_q           16     high      0.000         15             1             61.878                4.519     4.119          55.801            67.930
e15                 u_regring  u_port4.result_q           16     low       0.000         9              7             61.878                4.733     4.333          55.799            67.929
e10                 u_regring  u_port3.result_q           16     low       0.000         13             3             61.878                4.874     4.474          55.792            67.920
e11                 u_regring  u_port1.result_q           16     low       0.003         11             5             61.878                4.620     4.220          55.640            67.772
e4                  u_ring     u_read.second_q +2         18     high      0.438         1              0             69.613                4.367     3.967          48.464            59.238
e21                 u_loop     u_fd.held_gap +1           13     low       0.000         13             0             50.276                1.141     0.741          45.105            54.909
e23                 u_fifo     u_regs.peak_fill           11     high      0.000         10             1             42.541                4.565     4.165          37.966            46.219
e37                 u_loop     u_fd.last_error            9      high      0.001         9              0             34.806                1.543     1.143          30.811            37.509
e44                 u_regring  u_port2.result_q           8      low       0.001         2              6             30.939                4.382     3.982          27.251            33.175
e49                 u_slicer   u_regs.corrected_symbols   6      high      0.000         6              0             23.204                3.493     3.093          20.128            24.502
e52                 u_regring  u_port0.result_q           5      low       0.000         0              5             19.337                3.791     3.391          16.558            20.157
e53                 u_loop     u_fd.open_length           5      low       0.001         2              3             19.337                1.310     0.910          16.543            20.139
e51                 u_slicer   u_regs.words_packed        5      low       0.045         2              3             19.337                3.791     3.391          16.293            19.849
e58                 u_fifo     u_regs.flush_count         4      high      0.000         4              0             15.470                3.337     2.937          12.989            15.812
e65                 u_loop     pass_length                4      low       0.000         4              0             15.470                4.487     4.087          12.988            15.812
e67                 u_ring     u_control.run_len_q        4      low       0.000         4              0             15.470                1.257     0.857          12.988            15.811
e9                  u_regring  u_station4.buffer_data +1  17     high      0.001         16             1             14.292                36.877    36.477         12.906            12.904
e6                  u_regring  u_station3.result_q +1     17     high      0.001         13             4             14.292                36.709    36.309         12.904            12.901
e5                  u_regring  u_station5.result_q +1     17     high      0.001         15             2             14.292                36.804    36.404         12.901            12.899
e7                  u_regring  u_station2.result_q +1     17     high      0.003         8              9             14.292                36.939    36.539         12.878            12.871
e8                  u_regring  u_station1.result_q +1     17     high      0.014         11             5             14.292                36.619    36.219         12.745            12.746
e13                 u_regring  u_station4.result_q        16     high      0.001         9              7             13.451                37.007    36.607         12.130            12.129
e14                 u_regring  u_station5.buffer_data     16     high      0.001         16             0             13.451                36.493    36.093         12.125            12.123
e16                 u_regring  u_station0.result_q        16     high      0.002         2              14            13.451                36.799    36.399         12.120            12.116
e18                 u_regring  u_station1.buffer_data     16     high      0.014         16             0             13.451                36.240    35.840         11.967            11.969
e19                 u_regring  u_station2.buffer_data     14     high      0.003         14             0             11.770                36.749    36.349         10.553            10.547
e22                 u_regring  u_station3.buffer_data +1  12     high      0.001         11             1             10.088                36.699    36.299         9.025             9.023
e27                 u_regring  u_station0.buffer_data +1  11     low       0.002         10             1             9.248                 19.545    19.145         8.249             8.247
e42                 u_regring  u_station4.buffer_reg +1   9      low       0.001         6              3             7.566                 36.369    35.969         6.701             6.700
e38                 u_regring  u_station0.buffer_reg +1   9      low       0.001         4              5             7.566                 18.587    18.187         6.701             6.700
e41                 u_regring  u_station5.buffer_reg +1   9      low       0.001         5              4             7.566                 35.970    35.570         6.700             6.699
e40                 u_regring  u_station3.buffer_reg +1   9      low       0.001         5              4             7.566                 36.137    35.737         6.699             6.697
e35                 u_regring  u_station2.buffer_reg +1   9      low       0.003         4              5             7.566                 36.152    35.752         6.687             6.683
e39                 u_regring  u_station1.buffer_reg +1   9      low       0.014         4              5             7.566                 36.266    35.866         6.624             6.624
e56                 u_ring     u_control.count_q          4      high      0.000         0              3             6.759                 1.581     1.181          4.323             5.072
total worth a gate                                        400                            274            107           811.8                                          706.1             820.3
other 119 groups                                          397                            244            100           586.4
==================  =========  =========================  =====  ========  ============  =============  ============  ====================  ========  =============  ================  ================
