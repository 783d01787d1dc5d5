==========================================  ======  ==========  =========  ==========  =========
class                                       cells   mW 115 MHz  % 115 MHz  mW 140 MHz  % 140 MHz
==========================================  ======  ==========  =========  ==========  =========
clock ports and muxes (ahead of the trees)  17      0.061       0.3        0.066       0.3
clock-tree buffers, level 1                 111     0.375       1.7        0.437       1.6
clock-tree buffers, level 2                 41      0.092       0.4        0.101       0.4
clock-tree buffers, level 3                 40      0.161       0.7        0.175       0.7
clock-tree buffers, level 4                 82      0.301       1.3        0.322       1.2
clock-tree buffers, level 5                 11      0.081       0.4        0.099       0.4
clock-tree buffers, level 6                 10      0.189       0.8        0.230       0.9
clock-tree buffers, level 7                 28      0.510       2.3        0.621       2.3
clock-tree buffers, level 8                 76      0.757       3.4        0.922       3.5
clock-tree buffers, level 9                 203     1.410       6.3        1.716       6.5
clock gate cells                            106     0.241       1.1        0.288       1.1
flops on full clocks, no enable             1617    8.329       37.2       9.912       37.4
flops on full clocks, with enable           243     0.981       4.4        1.186       4.5
flops behind the RTL clock gates            283     0.041       0.2        0.048       0.2
flops behind inferred clock gates           659     1.180       5.3        1.388       5.2
register ring stations (ring_clk)           405     0.335       1.5        0.335       1.3
spare flops                                 100     0.362       1.6        0.433       1.6
spare gates and ties                        921     0.000       0.0        0.000       0.0
hold buffers                                515     0.103       0.5        0.120       0.5
combinational                               24724   3.803       17.0       4.431       16.7
macros                                      6       3.093       13.8       3.671       13.9
fill, tap and antenna                       73065   0.000       0.0        0.000       0.0
total                                       103263  22.406      100.0      26.501      100.0
==========================================  ======  ==========  =========  ==========  =========
