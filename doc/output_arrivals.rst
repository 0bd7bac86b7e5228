.. Written by make output-arrivals (scripts/timing/arrivals_table.tcl) from the model check's flat timing. Do not edit.

Output arrivals of scd_core
===========================

The table gives the earliest arrival of every output of ``scd_core`` after the
launching edge of its clock at the core's clock pin, in ns, for hold at the
level above, where the core's timing models give the latest arrival only. It
comes from run core-g41, timed flat with the lanes' netlists, the kit's extraction
of each corner, propagated clocks and the 10 fF output load of the core's
constraints, and it is the least over rising and falling data. Like the
models' arcs it carries no derate, so the level above applies its own early
derate to it.

=============  =====  ============  ============  ============
port           clock  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  =====  ============  ============  ============
apb_rdata[0]   clk    6.179         3.322         2.201
apb_rdata[0]   pclk   2.927         1.542         1.011
apb_rdata[1]   clk    6.151         3.310         2.194
apb_rdata[1]   pclk   2.898         1.529         1.004
apb_rdata[2]   clk    6.152         3.309         2.194
apb_rdata[2]   pclk   2.899         1.529         1.004
apb_rdata[3]   clk    6.075         3.273         2.172
apb_rdata[3]   pclk   2.822         1.492         0.981
apb_rdata[4]   clk    6.075         3.272         2.170
apb_rdata[4]   pclk   2.822         1.491         0.980
apb_rdata[5]   clk    6.101         3.286         2.178
apb_rdata[5]   pclk   2.848         1.505         0.988
apb_rdata[6]   clk    6.036         3.251         2.157
apb_rdata[6]   pclk   2.784         1.470         0.967
apb_rdata[7]   clk    6.130         3.298         2.185
apb_rdata[7]   pclk   2.877         1.518         0.995
apb_rdata[8]   clk    6.076         3.272         2.169
apb_rdata[8]   pclk   2.823         1.492         0.979
apb_rdata[9]   clk    6.044         3.255         2.159
apb_rdata[9]   pclk   2.791         1.474         0.969
apb_rdata[10]  clk    6.060         3.264         2.165
apb_rdata[10]  pclk   2.808         1.484         0.975
apb_rdata[11]  clk    6.141         3.302         2.189
apb_rdata[11]  pclk   2.888         1.522         0.999
apb_rdata[12]  clk    6.060         3.264         2.165
apb_rdata[12]  pclk   2.807         1.484         0.975
apb_rdata[13]  clk    6.054         3.261         2.163
apb_rdata[13]  pclk   2.801         1.480         0.973
apb_rdata[14]  clk    6.129         3.297         2.186
apb_rdata[14]  pclk   2.876         1.517         0.996
apb_rdata[15]  clk    6.073         3.273         2.170
apb_rdata[15]  pclk   2.821         1.492         0.980
apb_rdata[16]  clk    6.086         3.280         2.174
apb_rdata[16]  pclk   2.833         1.500         0.984
apb_rdata[17]  clk    6.142         3.307         2.192
apb_rdata[17]  pclk   2.889         1.526         1.002
apb_rdata[18]  clk    6.051         3.262         2.164
apb_rdata[18]  pclk   2.799         1.482         0.974
apb_rdata[19]  clk    6.083         3.279         2.173
apb_rdata[19]  pclk   2.831         1.499         0.983
apb_rdata[20]  clk    6.043         3.257         2.161
apb_rdata[20]  pclk   2.791         1.477         0.971
apb_rdata[21]  clk    6.010         3.239         2.150
apb_rdata[21]  pclk   2.758         1.459         0.960
apb_rdata[22]  clk    6.058         3.267         2.166
apb_rdata[22]  pclk   2.806         1.486         0.976
apb_rdata[23]  clk    6.006         3.237         2.148
apb_rdata[23]  pclk   2.753         1.457         0.958
apb_rdata[24]  clk    6.031         3.250         2.156
apb_rdata[24]  pclk   2.778         1.469         0.966
apb_rdata[25]  clk    6.048         3.260         2.162
apb_rdata[25]  pclk   2.796         1.479         0.972
apb_rdata[26]  clk    6.014         3.242         2.151
apb_rdata[26]  pclk   2.761         1.461         0.961
apb_rdata[27]  clk    6.044         3.258         2.161
apb_rdata[27]  pclk   2.792         1.477         0.971
apb_rdata[28]  clk    6.018         3.244         2.152
apb_rdata[28]  pclk   2.765         1.463         0.962
apb_rdata[29]  clk    6.029         3.249         2.156
apb_rdata[29]  pclk   2.777         1.469         0.966
apb_rdata[30]  clk    6.026         3.247         2.155
apb_rdata[30]  pclk   2.773         1.467         0.965
apb_rdata[31]  clk    6.044         3.257         2.161
apb_rdata[31]  pclk   2.791         1.477         0.971
apb_ready      clk    6.157         3.311         2.192
apb_ready      pclk   2.904         1.530         1.002
apb_slverr     clk    5.940         3.198         2.121
apb_slverr     pclk   2.688         1.418         0.931
cor_data[0]    clk    8.447         4.594         3.065
cor_data[1]    clk    8.813         4.776         3.210
cor_data[2]    clk    8.085         4.413         2.958
cor_data[3]    clk    8.124         4.424         2.954
cor_data[4]    clk    8.321         4.520         3.013
cor_data[5]    clk    8.213         4.452         2.972
cor_data[6]    clk    8.402         4.562         3.040
cor_data[7]    clk    8.897         4.812         3.234
cor_data[8]    clk    8.661         4.668         3.141
cor_data[9]    clk    8.144         4.424         2.955
cor_data[10]   clk    8.353         4.539         3.028
cor_data[11]   clk    8.093         4.412         2.946
cor_data[12]   clk    8.079         4.393         2.935
cor_data[13]   clk    8.848         4.787         3.222
cor_data[14]   clk    8.594         4.655         3.142
cor_data[15]   clk    8.603         4.660         3.139
cor_data[16]   clk    8.017         4.358         2.914
cor_data[17]   clk    8.331         4.541         3.026
cor_data[18]   clk    8.133         4.433         2.965
cor_data[19]   clk    8.584         4.662         3.110
cor_data[20]   clk    8.109         4.417         2.954
cor_data[21]   clk    8.222         4.478         2.991
cor_data[22]   clk    8.032         4.391         2.949
cor_data[23]   clk    8.034         4.385         2.939
cor_data[24]   clk    8.121         4.429         2.963
cor_data[25]   clk    8.139         4.444         2.974
cor_data[26]   clk    8.208         4.473         2.994
cor_data[27]   clk    8.178         4.463         2.988
cor_data[28]   clk    8.598         4.674         3.111
cor_data[29]   clk    8.083         4.418         2.962
cor_data[30]   clk    8.277         4.500         3.010
cor_data[31]   clk    8.201         4.452         2.963
cor_lane[0]    clk    8.913         4.892         3.248
cor_lane[1]    clk    8.392         4.572         3.051
cor_last       clk    8.151         4.447         2.979
cor_round[0]   clk    8.233         4.471         2.986
cor_round[1]   clk    8.789         4.829         3.214
cor_round[2]   clk    8.625         4.740         3.170
cor_round[3]   clk    8.162         4.433         2.965
cor_round[4]   clk    8.833         4.781         3.217
cor_round[5]   clk    8.677         4.700         3.168
cor_round[6]   clk    8.149         4.438         2.962
cor_valid      clk    8.764         4.765         3.170
scan_out[0]    clk    8.914         4.904         3.254
scan_out[1]    clk    8.155         4.472         2.956
scan_out[2]    clk    9.383         5.160         3.420
scan_out[3]    clk    10.522        5.805         3.851
scan_out[4]    clk    8.435         4.642         3.098
scan_out[5]    clk    8.274         4.545         3.033
scan_out[6]    clk    8.279         4.621         3.073
scan_out[7]    clk    8.061         4.455         2.996
scan_out[8]    clk    7.790         4.270         2.848
scan_out[9]    clk    7.663         4.197         2.800
scan_out[10]   clk    7.607         4.230         2.826
scan_out[11]   clk    7.512         4.149         2.790
scan_out[12]   clk    7.060         3.843         2.556
scan_out[13]   clk    6.962         3.797         2.526
scan_out[14]   clk    6.858         3.801         2.556
scan_out[15]   clk    6.719         3.696         2.483
scan_out[16]   clk    6.642         3.595         2.382
scan_out[17]   clk    6.549         3.550         2.354
scan_out[18]   clk    6.490         3.581         2.402
scan_out[19]   clk    6.317         3.440         2.304
syn_ready      clk    8.391         4.527         3.011
=============  =====  ============  ============  ============
