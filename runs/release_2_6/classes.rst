==========================================  ======  ==========  =========  ==========  =========
class                                       cells   mW 115 MHz  % 115 MHz  mW 140 MHz  % 140 MHz
==========================================  ======  ==========  =========  ==========  =========
clock ports and muxes (ahead of the trees)  16      0.057       0.3        0.061       0.2
clock-tree buffers, level 1                 109     0.394       1.7        0.459       1.7
clock-tree buffers, level 2                 49      0.124       0.5        0.139       0.5
clock-tree buffers, level 3                 45      0.142       0.6        0.154       0.6
clock-tree buffers, level 4                 89      0.320       1.4        0.344       1.3
clock-tree buffers, level 5                 11      0.244       1.1        0.298       1.1
clock-tree buffers, level 6                 37      0.469       2.1        0.571       2.1
clock-tree buffers, level 7                 46      0.580       2.6        0.706       2.6
clock-tree buffers, level 8                 241     1.686       7.5        2.052       7.7
clock gate cells                            106     0.243       1.1        0.291       1.1
flops on full clocks, no enable             1619    8.333       36.9       9.916       37.1
flops on full clocks, with enable           251     1.015       4.5        1.227       4.6
flops behind the RTL clock gates            283     0.044       0.2        0.051       0.2
flops behind inferred clock gates           659     1.183       5.2        1.392       5.2
register ring stations (ring_clk)           405     0.335       1.5        0.335       1.3
spare flops                                 99      0.366       1.6        0.438       1.6
spare gates and ties                        921     0.000       0.0        0.000       0.0
hold buffers                                383     0.087       0.4        0.102       0.4
combinational                               25394   3.883       17.2       4.526       16.9
macros                                      6       3.095       13.7       3.673       13.7
fill, tap and antenna                       73565   0.000       0.0        0.000       0.0
total                                       104334  22.600      100.0      26.735      100.0
==========================================  ======  ==========  =========  ==========  =========
