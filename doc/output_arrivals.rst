.. Written by make output-arrivals (scripts/timing/arrivals_table.tcl) from the model check's flat timing. Do not edit.

Output arrivals of scd_core
===========================

The table gives the earliest arrival of every output of ``scd_core`` after the
launching edge of its clock at the core's clock pin, in ns, for hold at the
level above, where the core's timing models give the latest arrival only. It
comes from run core-g39, timed flat with the lanes' netlists, the kit's extraction
of each corner, propagated clocks and the 10 fF output load of the core's
constraints, and it is the least over rising and falling data. Like the
models' arcs it carries no derate, so the level above applies its own early
derate to it.

=============  =====  ============  ============  ============
port           clock  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  =====  ============  ============  ============
apb_rdata[0]   clk    6.031         3.252         2.155
apb_rdata[0]   pclk   2.991         1.587         1.042
apb_rdata[1]   clk    6.044         3.260         2.158
apb_rdata[1]   pclk   3.004         1.594         1.046
apb_rdata[2]   clk    6.012         3.243         2.148
apb_rdata[2]   pclk   2.973         1.577         1.035
apb_rdata[3]   clk    6.000         3.236         2.143
apb_rdata[3]   pclk   2.961         1.570         1.030
apb_rdata[4]   clk    6.015         3.241         2.147
apb_rdata[4]   pclk   2.976         1.575         1.034
apb_rdata[5]   clk    5.980         3.225         2.137
apb_rdata[5]   pclk   2.941         1.560         1.024
apb_rdata[6]   clk    6.021         3.247         2.151
apb_rdata[6]   pclk   2.981         1.581         1.038
apb_rdata[7]   clk    5.998         3.238         2.145
apb_rdata[7]   pclk   2.959         1.572         1.032
apb_rdata[8]   clk    6.025         3.251         2.155
apb_rdata[8]   pclk   2.986         1.585         1.042
apb_rdata[9]   clk    5.994         3.237         2.146
apb_rdata[9]   pclk   2.955         1.572         1.033
apb_rdata[10]  clk    6.013         3.247         2.152
apb_rdata[10]  pclk   2.974         1.581         1.039
apb_rdata[11]  clk    5.979         3.226         2.137
apb_rdata[11]  pclk   2.940         1.560         1.024
apb_rdata[12]  clk    6.017         3.249         2.153
apb_rdata[12]  pclk   2.978         1.584         1.040
apb_rdata[13]  clk    6.036         3.251         2.153
apb_rdata[13]  pclk   2.996         1.585         1.040
apb_rdata[14]  clk    5.993         3.235         2.143
apb_rdata[14]  pclk   2.953         1.569         1.030
apb_rdata[15]  clk    6.200         3.337         2.209
apb_rdata[15]  pclk   3.161         1.671         1.096
apb_rdata[16]  clk    6.005         3.241         2.147
apb_rdata[16]  pclk   2.966         1.575         1.034
apb_rdata[17]  clk    6.005         3.241         2.147
apb_rdata[17]  pclk   2.966         1.576         1.034
apb_rdata[18]  clk    6.005         3.241         2.147
apb_rdata[18]  pclk   2.966         1.576         1.034
apb_rdata[19]  clk    6.002         3.240         2.145
apb_rdata[19]  pclk   2.963         1.574         1.033
apb_rdata[20]  clk    6.002         3.239         2.146
apb_rdata[20]  pclk   2.963         1.574         1.033
apb_rdata[21]  clk    6.013         3.246         2.150
apb_rdata[21]  pclk   2.974         1.580         1.037
apb_rdata[22]  clk    6.018         3.248         2.153
apb_rdata[22]  pclk   2.979         1.583         1.040
apb_rdata[23]  clk    6.003         3.242         2.149
apb_rdata[23]  pclk   2.964         1.576         1.036
apb_rdata[24]  clk    6.021         3.248         2.152
apb_rdata[24]  pclk   2.982         1.583         1.039
apb_rdata[25]  clk    6.035         3.259         2.161
apb_rdata[25]  pclk   2.996         1.594         1.048
apb_rdata[26]  clk    6.003         3.242         2.149
apb_rdata[26]  pclk   2.964         1.576         1.036
apb_rdata[27]  clk    6.018         3.249         2.153
apb_rdata[27]  pclk   2.979         1.583         1.040
apb_rdata[28]  clk    6.011         3.245         2.151
apb_rdata[28]  pclk   2.972         1.580         1.038
apb_rdata[29]  clk    6.033         3.258         2.157
apb_rdata[29]  pclk   2.994         1.592         1.044
apb_rdata[30]  clk    6.020         3.251         2.155
apb_rdata[30]  pclk   2.981         1.585         1.042
apb_rdata[31]  clk    6.043         3.262         2.162
apb_rdata[31]  pclk   3.004         1.597         1.049
apb_ready      clk    6.299         3.393         2.243
apb_ready      pclk   3.260         1.727         1.130
apb_slverr     clk    6.014         3.238         2.144
apb_slverr     pclk   2.975         1.572         1.031
cor_data[0]    clk    8.880         4.748         3.158
cor_data[1]    clk    8.139         4.432         2.965
cor_data[2]    clk    8.165         4.447         2.975
cor_data[3]    clk    7.993         4.353         2.916
cor_data[4]    clk    8.116         4.411         2.953
cor_data[5]    clk    8.078         4.396         2.942
cor_data[6]    clk    8.049         4.381         2.936
cor_data[7]    clk    8.021         4.355         2.920
cor_data[8]    clk    7.992         4.353         2.914
cor_data[9]    clk    8.657         4.690         3.123
cor_data[10]   clk    8.412         4.561         3.051
cor_data[11]   clk    8.078         4.399         2.941
cor_data[12]   clk    8.136         4.434         2.967
cor_data[13]   clk    8.610         4.714         3.159
cor_data[14]   clk    8.499         4.649         3.111
cor_data[15]   clk    8.464         4.578         3.051
cor_data[16]   clk    8.321         4.533         3.026
cor_data[17]   clk    8.001         4.355         2.919
cor_data[18]   clk    8.056         4.388         2.935
cor_data[19]   clk    8.013         4.366         2.929
cor_data[20]   clk    8.024         4.372         2.932
cor_data[21]   clk    8.009         4.366         2.931
cor_data[22]   clk    8.018         4.357         2.916
cor_data[23]   clk    7.987         4.353         2.913
cor_data[24]   clk    8.457         4.585         3.062
cor_data[25]   clk    8.182         4.447         2.972
cor_data[26]   clk    8.021         4.336         2.897
cor_data[27]   clk    8.210         4.465         2.981
cor_data[28]   clk    8.157         4.432         2.961
cor_data[29]   clk    7.971         4.318         2.885
cor_data[30]   clk    8.113         4.418         2.956
cor_data[31]   clk    8.215         4.455         2.970
cor_lane[0]    clk    8.151         4.453         2.922
cor_lane[1]    clk    8.864         4.841         3.206
cor_last       clk    8.016         4.366         2.926
cor_round[0]   clk    8.527         4.616         3.062
cor_round[1]   clk    8.339         4.531         3.012
cor_round[2]   clk    8.372         4.545         3.020
cor_round[3]   clk    8.400         4.564         3.033
cor_round[4]   clk    8.453         4.591         3.051
cor_round[5]   clk    8.432         4.577         3.041
cor_round[6]   clk    8.217         4.453         2.965
cor_valid      clk    8.672         4.692         3.125
scan_out[0]    clk    8.678         4.778         3.172
scan_out[1]    clk    8.270         4.549         3.025
scan_out[2]    clk    8.921         4.877         3.232
scan_out[3]    clk    10.162        5.584         3.698
scan_out[4]    clk    8.439         4.639         3.097
scan_out[5]    clk    8.308         4.568         3.050
scan_out[6]    clk    8.250         4.578         3.050
scan_out[7]    clk    8.009         4.418         2.970
scan_out[8]    clk    7.777         4.254         2.837
scan_out[9]    clk    7.666         4.199         2.802
scan_out[10]   clk    7.592         4.221         2.816
scan_out[11]   clk    7.423         4.088         2.750
scan_out[12]   clk    7.047         3.837         2.551
scan_out[13]   clk    6.944         3.786         2.518
scan_out[14]   clk    6.880         3.814         2.565
scan_out[15]   clk    6.680         3.665         2.460
scan_out[16]   clk    6.645         3.598         2.385
scan_out[17]   clk    6.541         3.548         2.353
scan_out[18]   clk    6.473         3.572         2.394
scan_out[19]   clk    6.275         3.422         2.292
syn_ready      clk    8.352         4.504         2.999
=============  =====  ============  ============  ============
