.. Written by make output-arrivals (scripts/timing/arrivals_table.tcl) from the model check's flat timing. Do not edit.

Output arrivals of scd_core
===========================

The table gives the earliest arrival of every output of ``scd_core`` after the
launching edge of its clock at the core's clock pin, in ns, for hold at the
level above, where the core's timing models give the latest arrival only. It
comes from run core-g42, timed flat with the lanes' netlists, the kit's extraction
of each corner, propagated clocks and the 10 fF output load of the core's
constraints, and it is the least over rising and falling data. Like the
models' arcs it carries no derate, so the level above applies its own early
derate to it.

=============  =====  ============  ============  ============
port           clock  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  =====  ============  ============  ============
apb_rdata[0]   clk    6.025         3.245         2.154
apb_rdata[0]   pclk   2.773         1.465         0.963
apb_rdata[1]   clk    6.091         3.283         2.175
apb_rdata[1]   pclk   2.840         1.502         0.985
apb_rdata[2]   clk    6.035         3.250         2.156
apb_rdata[2]   pclk   2.784         1.470         0.966
apb_rdata[3]   clk    6.039         3.253         2.160
apb_rdata[3]   pclk   2.787         1.473         0.969
apb_rdata[4]   clk    6.124         3.301         2.189
apb_rdata[4]   pclk   2.872         1.521         0.998
apb_rdata[5]   clk    6.103         3.290         2.182
apb_rdata[5]   pclk   2.851         1.509         0.992
apb_rdata[6]   clk    6.038         3.252         2.159
apb_rdata[6]   pclk   2.787         1.472         0.969
apb_rdata[7]   clk    6.080         3.277         2.175
apb_rdata[7]   pclk   2.829         1.496         0.984
apb_rdata[8]   clk    6.063         3.268         2.169
apb_rdata[8]   pclk   2.811         1.487         0.979
apb_rdata[9]   clk    6.054         3.261         2.165
apb_rdata[9]   pclk   2.803         1.481         0.974
apb_rdata[10]  clk    6.088         3.281         2.177
apb_rdata[10]  pclk   2.836         1.500         0.987
apb_rdata[11]  clk    6.049         3.259         2.163
apb_rdata[11]  pclk   2.798         1.478         0.973
apb_rdata[12]  clk    6.065         3.270         2.170
apb_rdata[12]  pclk   2.813         1.489         0.980
apb_rdata[13]  clk    6.068         3.269         2.169
apb_rdata[13]  pclk   2.817         1.488         0.979
apb_rdata[14]  clk    6.048         3.258         2.163
apb_rdata[14]  pclk   2.796         1.477         0.973
apb_rdata[15]  clk    6.096         3.287         2.181
apb_rdata[15]  pclk   2.844         1.507         0.990
apb_rdata[16]  clk    6.054         3.264         2.164
apb_rdata[16]  pclk   2.803         1.483         0.974
apb_rdata[17]  clk    6.036         3.254         2.159
apb_rdata[17]  pclk   2.784         1.474         0.969
apb_rdata[18]  clk    6.065         3.269         2.169
apb_rdata[18]  pclk   2.814         1.489         0.979
apb_rdata[19]  clk    6.086         3.280         2.176
apb_rdata[19]  pclk   2.835         1.500         0.985
apb_rdata[20]  clk    6.021         3.246         2.154
apb_rdata[20]  pclk   2.770         1.466         0.964
apb_rdata[21]  clk    6.154         3.311         2.194
apb_rdata[21]  pclk   2.903         1.530         1.003
apb_rdata[22]  clk    6.045         3.258         2.161
apb_rdata[22]  pclk   2.794         1.478         0.971
apb_rdata[23]  clk    6.018         3.246         2.153
apb_rdata[23]  pclk   2.767         1.465         0.963
apb_rdata[24]  clk    6.059         3.267         2.168
apb_rdata[24]  pclk   2.807         1.486         0.977
apb_rdata[25]  clk    6.061         3.267         2.168
apb_rdata[25]  pclk   2.809         1.486         0.977
apb_rdata[26]  clk    6.029         3.250         2.156
apb_rdata[26]  pclk   2.778         1.470         0.966
apb_rdata[27]  clk    6.022         3.247         2.154
apb_rdata[27]  pclk   2.771         1.467         0.964
apb_rdata[28]  clk    6.056         3.267         2.168
apb_rdata[28]  pclk   2.805         1.486         0.978
apb_rdata[29]  clk    6.076         3.275         2.173
apb_rdata[29]  pclk   2.825         1.494         0.982
apb_rdata[30]  clk    6.056         3.266         2.168
apb_rdata[30]  pclk   2.804         1.486         0.978
apb_rdata[31]  clk    6.093         3.285         2.179
apb_rdata[31]  pclk   2.841         1.505         0.989
apb_ready      clk    6.155         3.312         2.195
apb_ready      pclk   2.903         1.531         1.004
apb_slverr     clk    5.864         3.162         2.098
apb_slverr     pclk   2.613         1.381         0.908
cor_data[0]    clk    8.633         4.682         3.123
cor_data[1]    clk    8.385         4.559         3.042
cor_data[2]    clk    8.118         4.441         2.980
cor_data[3]    clk    8.011         4.378         2.939
cor_data[4]    clk    8.145         4.453         2.984
cor_data[5]    clk    8.015         4.361         2.915
cor_data[6]    clk    8.480         4.603         3.069
cor_data[7]    clk    8.461         4.572         3.090
cor_data[8]    clk    8.560         4.629         3.122
cor_data[9]    clk    8.681         4.716         3.137
cor_data[10]   clk    8.455         4.563         3.074
cor_data[11]   clk    8.113         4.422         2.968
cor_data[12]   clk    8.445         4.588         3.057
cor_data[13]   clk    8.634         4.652         3.129
cor_data[14]   clk    8.444         4.566         3.086
cor_data[15]   clk    8.553         4.627         3.121
cor_data[16]   clk    8.075         4.403         2.950
cor_data[17]   clk    8.013         4.366         2.925
cor_data[18]   clk    8.058         4.388         2.935
cor_data[19]   clk    8.043         4.383         2.937
cor_data[20]   clk    8.043         4.378         2.929
cor_data[21]   clk    8.029         4.374         2.929
cor_data[22]   clk    8.082         4.402         2.944
cor_data[23]   clk    8.038         4.382         2.938
cor_data[24]   clk    8.415         4.577         3.055
cor_data[25]   clk    8.535         4.630         3.081
cor_data[26]   clk    8.437         4.583         3.058
cor_data[27]   clk    8.435         4.590         3.073
cor_data[28]   clk    8.716         4.735         3.157
cor_data[29]   clk    8.378         4.553         3.040
cor_data[30]   clk    8.167         4.453         2.987
cor_data[31]   clk    8.773         4.755         3.160
cor_lane[0]    clk    8.571         4.671         3.125
cor_lane[1]    clk    8.346         4.553         3.042
cor_last       clk    8.154         4.441         2.971
cor_round[0]   clk    8.396         4.558         3.035
cor_round[1]   clk    8.223         4.475         2.986
cor_round[2]   clk    8.088         4.403         2.944
cor_round[3]   clk    8.448         4.593         3.060
cor_round[4]   clk    8.628         4.666         3.140
cor_round[5]   clk    8.646         4.669         3.147
cor_round[6]   clk    8.177         4.448         2.970
cor_valid      clk    8.590         4.688         3.126
scan_out[0]    clk    9.066         5.001         3.311
scan_out[1]    clk    8.719         4.793         3.166
scan_out[2]    clk    9.813         5.408         3.593
scan_out[3]    clk    9.223         5.068         3.371
scan_out[4]    clk    8.432         4.627         3.086
scan_out[5]    clk    8.390         4.624         3.085
scan_out[6]    clk    8.307         4.626         3.076
scan_out[7]    clk    8.034         4.430         2.979
scan_out[8]    clk    7.839         4.291         2.858
scan_out[9]    clk    7.719         4.229         2.821
scan_out[10]   clk    7.718         4.288         2.853
scan_out[11]   clk    7.420         4.083         2.747
scan_out[12]   clk    7.037         3.829         2.544
scan_out[13]   clk    6.940         3.781         2.514
scan_out[14]   clk    6.986         3.888         2.589
scan_out[15]   clk    6.677         3.660         2.458
scan_out[16]   clk    6.948         3.754         2.485
scan_out[17]   clk    6.849         3.706         2.455
scan_out[18]   clk    6.829         3.757         2.514
scan_out[19]   clk    6.608         3.592         2.400
syn_ready      clk    8.328         4.498         2.999
=============  =====  ============  ============  ============
