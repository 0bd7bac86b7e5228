.. Written by make output-arrivals (scripts/timing/arrivals_table.tcl) from the model check's flat timing. Do not edit.

Output arrivals of scd_core
===========================

The table gives the earliest arrival of every output of ``scd_core`` after the
launching edge of its clock at the core's clock pin, in ns, for hold at the
level above, where the core's timing models give the latest arrival only. It
comes from run core-g36, timed flat with the lanes' netlists, the kit's extraction
of each corner, propagated clocks and the 10 fF output load of the core's
constraints, and it is the least over rising and falling data. Like the
models' arcs it carries no derate, so the level above applies its own early
derate to it.

=============  =====  ============  ============  ============
port           clock  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  =====  ============  ============  ============
apb_rdata[0]   clk    5.620         3.036         2.014
apb_rdata[0]   pclk   2.819         1.499         0.985
apb_rdata[1]   clk    5.618         3.034         2.014
apb_rdata[1]   pclk   2.817         1.498         0.984
apb_rdata[2]   clk    5.660         3.049         2.024
apb_rdata[2]   pclk   2.860         1.512         0.994
apb_rdata[3]   clk    5.625         3.037         2.016
apb_rdata[3]   pclk   2.824         1.500         0.986
apb_rdata[4]   clk    5.653         3.050         2.024
apb_rdata[4]   pclk   2.852         1.513         0.995
apb_rdata[5]   clk    5.620         3.035         2.014
apb_rdata[5]   pclk   2.819         1.498         0.985
apb_rdata[6]   clk    5.659         3.047         2.021
apb_rdata[6]   pclk   2.858         1.510         0.992
apb_rdata[7]   clk    5.607         3.030         2.011
apb_rdata[7]   pclk   2.807         1.493         0.982
apb_rdata[8]   clk    5.625         3.037         2.016
apb_rdata[8]   pclk   2.825         1.501         0.987
apb_rdata[9]   clk    5.658         3.049         2.024
apb_rdata[9]   pclk   2.858         1.512         0.995
apb_rdata[10]  clk    5.624         3.038         2.016
apb_rdata[10]  pclk   2.823         1.501         0.987
apb_rdata[11]  clk    5.637         3.041         2.019
apb_rdata[11]  pclk   2.836         1.504         0.989
apb_rdata[12]  clk    5.654         3.046         2.022
apb_rdata[12]  pclk   2.853         1.510         0.993
apb_rdata[13]  clk    5.712         3.075         2.041
apb_rdata[13]  pclk   2.912         1.539         1.011
apb_rdata[14]  clk    5.660         3.049         2.024
apb_rdata[14]  pclk   2.860         1.513         0.995
apb_rdata[15]  clk    5.634         3.042         2.019
apb_rdata[15]  pclk   2.834         1.506         0.990
apb_rdata[16]  clk    5.625         3.038         2.016
apb_rdata[16]  pclk   2.825         1.501         0.987
apb_rdata[17]  clk    5.645         3.044         2.021
apb_rdata[17]  pclk   2.845         1.507         0.991
apb_rdata[18]  clk    5.615         3.034         2.014
apb_rdata[18]  pclk   2.814         1.497         0.984
apb_rdata[19]  clk    5.648         3.046         2.022
apb_rdata[19]  pclk   2.848         1.509         0.993
apb_rdata[20]  clk    5.659         3.048         2.024
apb_rdata[20]  pclk   2.859         1.512         0.994
apb_rdata[21]  clk    5.654         3.046         2.022
apb_rdata[21]  pclk   2.854         1.510         0.993
apb_rdata[22]  clk    5.588         3.018         2.002
apb_rdata[22]  pclk   2.788         1.482         0.973
apb_rdata[23]  clk    5.672         3.055         2.028
apb_rdata[23]  pclk   2.872         1.519         0.999
apb_rdata[24]  clk    5.658         3.048         2.024
apb_rdata[24]  pclk   2.858         1.512         0.994
apb_rdata[25]  clk    5.651         3.045         2.022
apb_rdata[25]  pclk   2.851         1.509         0.993
apb_rdata[26]  clk    5.590         3.019         2.003
apb_rdata[26]  pclk   2.790         1.483         0.974
apb_rdata[27]  clk    5.677         3.057         2.029
apb_rdata[27]  pclk   2.876         1.520         0.999
apb_rdata[28]  clk    5.633         3.033         2.012
apb_rdata[28]  pclk   2.833         1.496         0.983
apb_rdata[29]  clk    5.630         3.031         2.012
apb_rdata[29]  pclk   2.830         1.495         0.982
apb_rdata[30]  clk    5.602         3.024         2.006
apb_rdata[30]  pclk   2.802         1.487         0.977
apb_rdata[31]  clk    5.658         3.048         2.023
apb_rdata[31]  pclk   2.857         1.511         0.994
apb_ready      clk    6.034         3.244         2.146
apb_ready      pclk   3.234         1.708         1.117
apb_slverr     clk    5.788         3.114         2.059
apb_slverr     pclk   2.987         1.577         1.030
cor_data[0]    clk    8.267         4.484         2.987
cor_data[1]    clk    7.780         4.241         2.844
cor_data[2]    clk    7.784         4.242         2.844
cor_data[3]    clk    7.712         4.215         2.834
cor_data[4]    clk    7.696         4.204         2.816
cor_data[5]    clk    7.789         4.249         2.846
cor_data[6]    clk    7.676         4.189         2.815
cor_data[7]    clk    7.702         4.203         2.824
cor_data[8]    clk    7.797         4.255         2.851
cor_data[9]    clk    7.738         4.232         2.844
cor_data[10]   clk    7.721         4.215         2.826
cor_data[11]   clk    7.821         4.248         2.835
cor_data[12]   clk    7.685         4.204         2.829
cor_data[13]   clk    7.643         4.179         2.812
cor_data[14]   clk    7.803         4.261         2.856
cor_data[15]   clk    7.751         4.236         2.842
cor_data[16]   clk    7.902         4.301         2.875
cor_data[17]   clk    7.756         4.228         2.839
cor_data[18]   clk    7.795         4.254         2.851
cor_data[19]   clk    7.659         4.183         2.815
cor_data[20]   clk    7.692         4.198         2.823
cor_data[21]   clk    7.839         4.279         2.872
cor_data[22]   clk    7.760         4.239         2.848
cor_data[23]   clk    8.058         4.385         2.932
cor_data[24]   clk    8.206         4.469         2.987
cor_data[25]   clk    8.452         4.578         3.053
cor_data[26]   clk    8.393         4.556         3.039
cor_data[27]   clk    8.240         4.492         3.005
cor_data[28]   clk    8.536         4.630         3.075
cor_data[29]   clk    7.926         4.312         2.881
cor_data[30]   clk    8.634         4.674         3.107
cor_data[31]   clk    7.632         4.162         2.779
cor_lane[0]    clk    8.340         4.529         3.014
cor_lane[1]    clk    7.696         4.205         2.825
cor_last       clk    8.418         4.611         3.066
cor_round[0]   clk    7.641         4.173         2.803
cor_round[1]   clk    7.685         4.194         2.811
cor_round[2]   clk    8.026         4.378         2.925
cor_round[3]   clk    7.950         4.338         2.900
cor_round[4]   clk    7.712         4.200         2.809
cor_round[5]   clk    7.788         4.253         2.859
cor_round[6]   clk    7.736         4.225         2.838
cor_valid      clk    8.453         4.589         3.051
scan_out[0]    clk    7.734         4.232         2.817
scan_out[1]    clk    8.043         4.427         2.945
scan_out[2]    clk    9.912         5.479         3.633
scan_out[3]    clk    10.406        5.742         3.817
scan_out[4]    clk    8.133         4.499         3.005
scan_out[5]    clk    8.502         4.668         3.122
scan_out[6]    clk    8.152         4.486         3.012
scan_out[7]    clk    8.095         4.491         3.028
scan_out[8]    clk    7.528         4.145         2.782
scan_out[9]    clk    7.807         4.266         2.854
scan_out[10]   clk    7.560         4.153         2.788
scan_out[11]   clk    7.455         4.130         2.783
scan_out[12]   clk    7.428         4.055         2.709
scan_out[13]   clk    7.727         4.184         2.787
scan_out[14]   clk    7.575         4.120         2.751
scan_out[15]   clk    7.533         4.135         2.772
scan_out[16]   clk    6.168         3.346         2.233
scan_out[17]   clk    6.464         3.479         2.313
scan_out[18]   clk    6.223         3.367         2.249
scan_out[19]   clk    6.136         3.360         2.253
syn_ready      clk    8.050         4.365         2.919
=============  =====  ============  ============  ============
