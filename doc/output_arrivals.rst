.. Written by make output-arrivals (scripts/timing/arrivals_table.tcl) from the model check's flat timing. Do not edit.

Output arrivals of scd_core
===========================

The table gives the earliest arrival of every output of ``scd_core`` after the
launching edge of its clock at the core's clock pin, in ns, for hold at the
level above, where the core's timing models give the latest arrival only. It
comes from run core-g38, timed flat with the lanes' netlists, the kit's extraction
of each corner, propagated clocks and the 10 fF output load of the core's
constraints, and it is the least over rising and falling data. Like the
models' arcs it carries no derate, so the level above applies its own early
derate to it.

=============  =====  ============  ============  ============
port           clock  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  =====  ============  ============  ============
apb_rdata[0]   clk    6.231         3.358         2.221
apb_rdata[0]   pclk   3.152         1.672         1.096
apb_rdata[1]   clk    6.215         3.348         2.214
apb_rdata[1]   pclk   3.137         1.663         1.088
apb_rdata[2]   clk    6.252         3.365         2.225
apb_rdata[2]   pclk   3.173         1.680         1.099
apb_rdata[3]   clk    6.036         3.256         2.158
apb_rdata[3]   pclk   2.957         1.571         1.032
apb_rdata[4]   clk    6.066         3.266         2.164
apb_rdata[4]   pclk   2.988         1.581         1.039
apb_rdata[5]   clk    6.042         3.254         2.155
apb_rdata[5]   pclk   2.964         1.569         1.030
apb_rdata[6]   clk    6.081         3.279         2.172
apb_rdata[6]   pclk   3.002         1.594         1.046
apb_rdata[7]   clk    6.068         3.266         2.163
apb_rdata[7]   pclk   2.989         1.581         1.037
apb_rdata[8]   clk    6.128         3.304         2.187
apb_rdata[8]   pclk   3.050         1.619         1.061
apb_rdata[9]   clk    6.084         3.277         2.171
apb_rdata[9]   pclk   3.005         1.592         1.045
apb_rdata[10]  clk    6.083         3.276         2.169
apb_rdata[10]  pclk   3.004         1.591         1.044
apb_rdata[11]  clk    6.104         3.292         2.179
apb_rdata[11]  pclk   3.026         1.607         1.053
apb_rdata[12]  clk    6.063         3.270         2.166
apb_rdata[12]  pclk   2.984         1.585         1.041
apb_rdata[13]  clk    6.041         3.258         2.159
apb_rdata[13]  pclk   2.963         1.573         1.034
apb_rdata[14]  clk    6.088         3.276         2.170
apb_rdata[14]  pclk   3.009         1.591         1.044
apb_rdata[15]  clk    6.055         3.263         2.163
apb_rdata[15]  pclk   2.977         1.578         1.037
apb_rdata[16]  clk    6.034         3.255         2.158
apb_rdata[16]  pclk   2.955         1.569         1.032
apb_rdata[17]  clk    6.057         3.268         2.166
apb_rdata[17]  pclk   2.979         1.582         1.040
apb_rdata[18]  clk    6.056         3.267         2.165
apb_rdata[18]  pclk   2.978         1.581         1.039
apb_rdata[19]  clk    6.034         3.256         2.157
apb_rdata[19]  pclk   2.956         1.570         1.031
apb_rdata[20]  clk    6.016         3.244         2.151
apb_rdata[20]  pclk   2.938         1.559         1.025
apb_rdata[21]  clk    6.075         3.278         2.171
apb_rdata[21]  pclk   2.996         1.593         1.045
apb_rdata[22]  clk    6.084         3.284         2.175
apb_rdata[22]  pclk   3.006         1.599         1.049
apb_rdata[23]  clk    6.022         3.247         2.153
apb_rdata[23]  pclk   2.944         1.562         1.027
apb_rdata[24]  clk    6.088         3.284         2.174
apb_rdata[24]  pclk   3.009         1.598         1.049
apb_rdata[25]  clk    6.062         3.270         2.166
apb_rdata[25]  pclk   2.983         1.585         1.040
apb_rdata[26]  clk    6.036         3.255         2.158
apb_rdata[26]  pclk   2.958         1.570         1.032
apb_rdata[27]  clk    6.072         3.276         2.171
apb_rdata[27]  pclk   2.993         1.591         1.045
apb_rdata[28]  clk    6.032         3.253         2.156
apb_rdata[28]  pclk   2.954         1.568         1.030
apb_rdata[29]  clk    6.108         3.296         2.181
apb_rdata[29]  pclk   3.029         1.611         1.056
apb_rdata[30]  clk    6.085         3.277         2.170
apb_rdata[30]  pclk   3.006         1.592         1.044
apb_rdata[31]  clk    6.085         3.282         2.173
apb_rdata[31]  pclk   3.006         1.597         1.047
apb_ready      clk    6.216         3.348         2.214
apb_ready      pclk   3.138         1.663         1.088
apb_slverr     clk    5.888         3.175         2.104
apb_slverr     pclk   2.810         1.490         0.979
cor_data[0]    clk    7.939         4.324         2.902
cor_data[1]    clk    8.021         4.370         2.924
cor_data[2]    clk    8.555         4.636         3.095
cor_data[3]    clk    8.102         4.407         2.946
cor_data[4]    clk    8.580         4.642         3.129
cor_data[5]    clk    8.075         4.394         2.943
cor_data[6]    clk    8.103         4.404         2.947
cor_data[7]    clk    8.464         4.576         3.091
cor_data[8]    clk    8.176         4.443         2.970
cor_data[9]    clk    7.955         4.327         2.896
cor_data[10]   clk    8.662         4.686         3.155
cor_data[11]   clk    8.058         4.384         2.932
cor_data[12]   clk    8.076         4.398         2.941
cor_data[13]   clk    8.677         4.724         3.147
cor_data[14]   clk    8.585         4.642         3.129
cor_data[15]   clk    8.266         4.502         3.012
cor_data[16]   clk    8.122         4.420         2.954
cor_data[17]   clk    8.133         4.420         2.953
cor_data[18]   clk    8.062         4.378         2.939
cor_data[19]   clk    8.083         4.381         2.933
cor_data[20]   clk    8.056         4.380         2.930
cor_data[21]   clk    8.022         4.360         2.919
cor_data[22]   clk    7.975         4.346         2.917
cor_data[23]   clk    8.090         4.396         2.938
cor_data[24]   clk    8.106         4.408         2.947
cor_data[25]   clk    8.140         4.424         2.959
cor_data[26]   clk    8.060         4.379         2.930
cor_data[27]   clk    8.211         4.458         2.975
cor_data[28]   clk    8.013         4.364         2.926
cor_data[29]   clk    7.968         4.318         2.893
cor_data[30]   clk    8.166         4.429         2.960
cor_data[31]   clk    8.806         4.754         3.190
cor_lane[0]    clk    8.686         4.765         3.164
cor_lane[1]    clk    8.084         4.395         2.897
cor_last       clk    8.492         4.603         3.071
cor_round[0]   clk    8.830         4.770         3.203
cor_round[1]   clk    8.063         4.372         2.919
cor_round[2]   clk    8.778         4.736         3.179
cor_round[3]   clk    8.707         4.700         3.165
cor_round[4]   clk    8.745         4.722         3.176
cor_round[5]   clk    8.803         4.755         3.195
cor_round[6]   clk    8.804         4.757         3.193
cor_valid      clk    8.872         4.800         3.190
scan_out[0]    clk    8.450         4.694         3.124
scan_out[1]    clk    9.208         5.084         3.377
scan_out[2]    clk    9.611         5.276         3.486
scan_out[3]    clk    10.658        5.848         3.879
scan_out[4]    clk    8.401         4.604         3.069
scan_out[5]    clk    8.328         4.581         3.057
scan_out[6]    clk    8.260         4.590         3.054
scan_out[7]    clk    8.020         4.424         2.975
scan_out[8]    clk    7.810         4.273         2.849
scan_out[9]    clk    7.686         4.209         2.808
scan_out[10]   clk    7.619         4.235         2.829
scan_out[11]   clk    7.415         4.081         2.745
scan_out[12]   clk    7.111         3.873         2.575
scan_out[13]   clk    7.042         3.847         2.559
scan_out[14]   clk    6.923         3.839         2.580
scan_out[15]   clk    6.709         3.675         2.465
scan_out[16]   clk    6.641         3.594         2.382
scan_out[17]   clk    6.536         3.544         2.350
scan_out[18]   clk    6.477         3.573         2.395
scan_out[19]   clk    6.288         3.429         2.295
syn_ready      clk    8.290         4.483         2.988
=============  =====  ============  ============  ============
