# Written by make views from the hand-off abstract scd_core.lef
# Written by write_abstract_lef from 6_final.odb, with antenna gate areas added by flow/common/abstract_antenna.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO scd_core
  FOREIGN scd_core 0 0 ;
  CLASS BLOCK ;
  SIZE 2436.16 BY 2162.4 ;
  PIN apb_addr[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  20.4 0 20.54 0.485 ;
    END
  END apb_addr[0]
  PIN apb_addr[10]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  809.76 0 809.9 0.485 ;
    END
  END apb_addr[10]
  PIN apb_addr[11]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  810.68 0 810.82 0.485 ;
    END
  END apb_addr[11]
  PIN apb_addr[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  21.32 0 21.46 0.485 ;
    END
  END apb_addr[1]
  PIN apb_addr[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  778.48 0 778.62 0.485 ;
    END
  END apb_addr[2]
  PIN apb_addr[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  779.4 0 779.54 0.485 ;
    END
  END apb_addr[3]
  PIN apb_addr[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  802.4 0 802.54 0.485 ;
    END
  END apb_addr[4]
  PIN apb_addr[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  803.32 0 803.46 0.485 ;
    END
  END apb_addr[5]
  PIN apb_addr[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  786.76 0 786.9 0.485 ;
    END
  END apb_addr[6]
  PIN apb_addr[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  787.68 0 787.82 0.485 ;
    END
  END apb_addr[7]
  PIN apb_addr[8]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  783.08 0 783.22 0.485 ;
    END
  END apb_addr[8]
  PIN apb_addr[9]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  784 0 784.14 0.485 ;
    END
  END apb_addr[9]
  PIN apb_enable
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  853.92 0 854.06 0.485 ;
    END
  END apb_enable
  PIN apb_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  818.04 0 818.18 0.485 ;
    END
  END apb_rdata[0]
  PIN apb_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  745.36 0 745.5 0.485 ;
    END
  END apb_rdata[10]
  PIN apb_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  726.04 0 726.18 0.485 ;
    END
  END apb_rdata[11]
  PIN apb_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  743.52 0 743.66 0.485 ;
    END
  END apb_rdata[12]
  PIN apb_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  728.8 0 728.94 0.485 ;
    END
  END apb_rdata[13]
  PIN apb_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  725.12 0 725.26 0.485 ;
    END
  END apb_rdata[14]
  PIN apb_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  744.44 0 744.58 0.485 ;
    END
  END apb_rdata[15]
  PIN apb_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  711.32 0 711.46 0.485 ;
    END
  END apb_rdata[16]
  PIN apb_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  706.72 0 706.86 0.485 ;
    END
  END apb_rdata[17]
  PIN apb_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  698.44 0 698.58 0.485 ;
    END
  END apb_rdata[18]
  PIN apb_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  695.68 0 695.82 0.485 ;
    END
  END apb_rdata[19]
  PIN apb_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  824.48 0 824.62 0.485 ;
    END
  END apb_rdata[1]
  PIN apb_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  730.64 0 730.78 0.485 ;
    END
  END apb_rdata[20]
  PIN apb_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  703.96 0 704.1 0.485 ;
    END
  END apb_rdata[21]
  PIN apb_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  714.08 0 714.22 0.485 ;
    END
  END apb_rdata[22]
  PIN apb_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  724.2 0 724.34 0.485 ;
    END
  END apb_rdata[23]
  PIN apb_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  700.28 0 700.42 0.485 ;
    END
  END apb_rdata[24]
  PIN apb_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  699.36 0 699.5 0.485 ;
    END
  END apb_rdata[25]
  PIN apb_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  715 0 715.14 0.485 ;
    END
  END apb_rdata[26]
  PIN apb_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  721.44 0 721.58 0.485 ;
    END
  END apb_rdata[27]
  PIN apb_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  746.28 0 746.42 0.485 ;
    END
  END apb_rdata[28]
  PIN apb_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  697.52 0 697.66 0.485 ;
    END
  END apb_rdata[29]
  PIN apb_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  823.56 0 823.7 0.485 ;
    END
  END apb_rdata[2]
  PIN apb_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  748.12 0 748.26 0.485 ;
    END
  END apb_rdata[30]
  PIN apb_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  753.64 0 753.78 0.485 ;
    END
  END apb_rdata[31]
  PIN apb_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  781.24 0 781.38 0.485 ;
    END
  END apb_rdata[3]
  PIN apb_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  766.52 0 766.66 0.485 ;
    END
  END apb_rdata[4]
  PIN apb_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  767.44 0 767.58 0.485 ;
    END
  END apb_rdata[5]
  PIN apb_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  772.96 0 773.1 0.485 ;
    END
  END apb_rdata[6]
  PIN apb_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  763.76 0 763.9 0.485 ;
    END
  END apb_rdata[7]
  PIN apb_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  764.68 0 764.82 0.485 ;
    END
  END apb_rdata[8]
  PIN apb_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  772.04 0 772.18 0.485 ;
    END
  END apb_rdata[9]
  PIN apb_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  855.76 0 855.9 0.485 ;
    END
  END apb_ready
  PIN apb_sel
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  841.04 0 841.18 0.485 ;
    END
  END apb_sel
  PIN apb_slverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  795.96 0 796.1 0.485 ;
    END
  END apb_slverr
  PIN apb_wdata[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  842.88 0 843.02 0.485 ;
    END
  END apb_wdata[0]
  PIN apb_wdata[10]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  22.24 0 22.38 0.485 ;
    END
  END apb_wdata[10]
  PIN apb_wdata[11]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  23.16 0 23.3 0.485 ;
    END
  END apb_wdata[11]
  PIN apb_wdata[12]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  24.08 0 24.22 0.485 ;
    END
  END apb_wdata[12]
  PIN apb_wdata[13]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  25 0 25.14 0.485 ;
    END
  END apb_wdata[13]
  PIN apb_wdata[14]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  25.92 0 26.06 0.485 ;
    END
  END apb_wdata[14]
  PIN apb_wdata[15]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  26.84 0 26.98 0.485 ;
    END
  END apb_wdata[15]
  PIN apb_wdata[16]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  27.76 0 27.9 0.485 ;
    END
  END apb_wdata[16]
  PIN apb_wdata[17]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  28.68 0 28.82 0.485 ;
    END
  END apb_wdata[17]
  PIN apb_wdata[18]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  29.6 0 29.74 0.485 ;
    END
  END apb_wdata[18]
  PIN apb_wdata[19]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  30.52 0 30.66 0.485 ;
    END
  END apb_wdata[19]
  PIN apb_wdata[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  852.08 0 852.22 0.485 ;
    END
  END apb_wdata[1]
  PIN apb_wdata[20]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  31.44 0 31.58 0.485 ;
    END
  END apb_wdata[20]
  PIN apb_wdata[21]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  32.36 0 32.5 0.485 ;
    END
  END apb_wdata[21]
  PIN apb_wdata[22]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  33.28 0 33.42 0.485 ;
    END
  END apb_wdata[22]
  PIN apb_wdata[23]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  34.2 0 34.34 0.485 ;
    END
  END apb_wdata[23]
  PIN apb_wdata[24]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  35.12 0 35.26 0.485 ;
    END
  END apb_wdata[24]
  PIN apb_wdata[25]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  36.04 0 36.18 0.485 ;
    END
  END apb_wdata[25]
  PIN apb_wdata[26]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  36.96 0 37.1 0.485 ;
    END
  END apb_wdata[26]
  PIN apb_wdata[27]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  37.88 0 38.02 0.485 ;
    END
  END apb_wdata[27]
  PIN apb_wdata[28]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  38.8 0 38.94 0.485 ;
    END
  END apb_wdata[28]
  PIN apb_wdata[29]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  39.72 0 39.86 0.485 ;
    END
  END apb_wdata[29]
  PIN apb_wdata[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  834.6 0 834.74 0.485 ;
    END
  END apb_wdata[2]
  PIN apb_wdata[30]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  40.64 0 40.78 0.485 ;
    END
  END apb_wdata[30]
  PIN apb_wdata[31]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  41.56 0 41.7 0.485 ;
    END
  END apb_wdata[31]
  PIN apb_wdata[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  863.12 0 863.26 0.485 ;
    END
  END apb_wdata[3]
  PIN apb_wdata[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  42.48 0 42.62 0.485 ;
    END
  END apb_wdata[4]
  PIN apb_wdata[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  43.4 0 43.54 0.485 ;
    END
  END apb_wdata[5]
  PIN apb_wdata[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  44.32 0 44.46 0.485 ;
    END
  END apb_wdata[6]
  PIN apb_wdata[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  45.24 0 45.38 0.485 ;
    END
  END apb_wdata[7]
  PIN apb_wdata[8]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  46.16 0 46.3 0.485 ;
    END
  END apb_wdata[8]
  PIN apb_wdata[9]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  47.08 0 47.22 0.485 ;
    END
  END apb_wdata[9]
  PIN apb_write
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  840.12 0 840.26 0.485 ;
    END
  END apb_write
  PIN clk
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.8520 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  913.72 0 913.86 0.485 ;
    END
  END clk
  PIN cor_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1120.15 2436.16 1120.45 ;
    END
  END cor_data[0]
  PIN cor_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1103.83 2436.16 1104.13 ;
    END
  END cor_data[10]
  PIN cor_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1093.63 2436.16 1093.93 ;
    END
  END cor_data[11]
  PIN cor_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1119.47 2436.16 1119.77 ;
    END
  END cor_data[12]
  PIN cor_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1104.51 2436.16 1104.81 ;
    END
  END cor_data[13]
  PIN cor_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1113.35 2436.16 1113.65 ;
    END
  END cor_data[14]
  PIN cor_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1101.11 2436.16 1101.41 ;
    END
  END cor_data[15]
  PIN cor_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1105.19 2436.16 1105.49 ;
    END
  END cor_data[16]
  PIN cor_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1095.67 2436.16 1095.97 ;
    END
  END cor_data[17]
  PIN cor_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1094.31 2436.16 1094.61 ;
    END
  END cor_data[18]
  PIN cor_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1114.71 2436.16 1115.01 ;
    END
  END cor_data[19]
  PIN cor_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1094.99 2436.16 1095.29 ;
    END
  END cor_data[1]
  PIN cor_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1092.95 2436.16 1093.25 ;
    END
  END cor_data[20]
  PIN cor_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1106.55 2436.16 1106.85 ;
    END
  END cor_data[21]
  PIN cor_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1107.91 2436.16 1108.21 ;
    END
  END cor_data[22]
  PIN cor_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1116.07 2436.16 1116.37 ;
    END
  END cor_data[23]
  PIN cor_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1107.23 2436.16 1107.53 ;
    END
  END cor_data[24]
  PIN cor_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1102.47 2436.16 1102.77 ;
    END
  END cor_data[25]
  PIN cor_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1101.79 2436.16 1102.09 ;
    END
  END cor_data[26]
  PIN cor_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1110.63 2436.16 1110.93 ;
    END
  END cor_data[27]
  PIN cor_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1118.79 2436.16 1119.09 ;
    END
  END cor_data[28]
  PIN cor_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1097.71 2436.16 1098.01 ;
    END
  END cor_data[29]
  PIN cor_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1108.59 2436.16 1108.89 ;
    END
  END cor_data[2]
  PIN cor_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1098.39 2436.16 1098.69 ;
    END
  END cor_data[30]
  PIN cor_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1109.95 2436.16 1110.25 ;
    END
  END cor_data[31]
  PIN cor_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1091.59 2436.16 1091.89 ;
    END
  END cor_data[3]
  PIN cor_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1099.07 2436.16 1099.37 ;
    END
  END cor_data[4]
  PIN cor_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1092.27 2436.16 1092.57 ;
    END
  END cor_data[5]
  PIN cor_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1116.75 2436.16 1117.05 ;
    END
  END cor_data[6]
  PIN cor_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1099.75 2436.16 1100.05 ;
    END
  END cor_data[7]
  PIN cor_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1100.43 2436.16 1100.73 ;
    END
  END cor_data[8]
  PIN cor_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1105.87 2436.16 1106.17 ;
    END
  END cor_data[9]
  PIN cor_lane[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1111.31 2436.16 1111.61 ;
    END
  END cor_lane[0]
  PIN cor_lane[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1109.27 2436.16 1109.57 ;
    END
  END cor_lane[1]
  PIN cor_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1090.91 2436.16 1091.21 ;
    END
  END cor_last
  PIN cor_ready
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1111.99 2436.16 1112.29 ;
    END
  END cor_ready
  PIN cor_round[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1114.03 2436.16 1114.33 ;
    END
  END cor_round[0]
  PIN cor_round[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1117.43 2436.16 1117.73 ;
    END
  END cor_round[1]
  PIN cor_round[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1115.39 2436.16 1115.69 ;
    END
  END cor_round[2]
  PIN cor_round[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1118.11 2436.16 1118.41 ;
    END
  END cor_round[3]
  PIN cor_round[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1096.35 2436.16 1096.65 ;
    END
  END cor_round[4]
  PIN cor_round[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1103.15 2436.16 1103.45 ;
    END
  END cor_round[5]
  PIN cor_round[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1112.67 2436.16 1112.97 ;
    END
  END cor_round[6]
  PIN cor_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2435.36 1097.03 2436.16 1097.33 ;
    END
  END cor_valid
  PIN pclk
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.8520 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  899.92 0 900.06 0.485 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2475 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  901.76 0 901.9 0.485 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  900.84 0 900.98 0.485 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2130 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  388.4 0 388.54 0.485 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.4260 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  48 0 48.14 0.485 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  925.68 0 925.82 0.485 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  933.04 0 933.18 0.485 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  932.12 0 932.26 0.485 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  933.96 0 934.1 0.485 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  937.64 0 937.78 0.485 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  930.28 0 930.42 0.485 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  934.88 0 935.02 0.485 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.4260 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  935.8 0 935.94 0.485 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.4260 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  929.36 0 929.5 0.485 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.4260 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  927.52 0 927.66 0.485 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.9900 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  48.92 0 49.06 0.485 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.9900 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  49.84 0 49.98 0.485 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.8520 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  50.76 0 50.9 0.485 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  931.2 0 931.34 0.485 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  939.48 0 939.62 0.485 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  926.6 0 926.74 0.485 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  938.56 0 938.7 0.485 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  928.44 0 928.58 0.485 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  936.72 0 936.86 0.485 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  151.96 0 152.1 0.485 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1672.72 0 1672.86 0.485 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1665.36 0 1665.5 0.485 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1664.44 0 1664.58 0.485 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1666.28 0 1666.42 0.485 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1669.96 0 1670.1 0.485 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1662.6 0 1662.74 0.485 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1667.2 0 1667.34 0.485 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1668.12 0 1668.26 0.485 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1661.68 0 1661.82 0.485 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1659.84 0 1659.98 0.485 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  153.8 0 153.94 0.485 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  152.88 0 153.02 0.485 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  154.72 0 154.86 0.485 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1663.52 0 1663.66 0.485 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1671.8 0 1671.94 0.485 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1658.92 0 1659.06 0.485 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1670.88 0 1671.02 0.485 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1660.76 0 1660.9 0.485 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1669.04 0 1669.18 0.485 ;
    END
  END scan_out[9]
  PIN syn_data[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1211.95 0.8 1212.25 ;
    END
  END syn_data[0]
  PIN syn_data[10]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1596.15 0.8 1596.45 ;
    END
  END syn_data[10]
  PIN syn_data[11]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1597.51 0.8 1597.81 ;
    END
  END syn_data[11]
  PIN syn_data[12]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1598.19 0.8 1598.49 ;
    END
  END syn_data[12]
  PIN syn_data[13]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1594.11 0.8 1594.41 ;
    END
  END syn_data[13]
  PIN syn_data[14]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1587.31 0.8 1587.61 ;
    END
  END syn_data[14]
  PIN syn_data[15]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1599.55 0.8 1599.85 ;
    END
  END syn_data[15]
  PIN syn_data[16]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1596.83 0.8 1597.13 ;
    END
  END syn_data[16]
  PIN syn_data[17]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1598.87 0.8 1599.17 ;
    END
  END syn_data[17]
  PIN syn_data[18]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1592.75 0.8 1593.05 ;
    END
  END syn_data[18]
  PIN syn_data[19]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1588.67 0.8 1588.97 ;
    END
  END syn_data[19]
  PIN syn_data[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1213.99 0.8 1214.29 ;
    END
  END syn_data[1]
  PIN syn_data[20]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1592.07 0.8 1592.37 ;
    END
  END syn_data[20]
  PIN syn_data[21]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1583.91 0.8 1584.21 ;
    END
  END syn_data[21]
  PIN syn_data[22]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1595.47 0.8 1595.77 ;
    END
  END syn_data[22]
  PIN syn_data[23]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1593.43 0.8 1593.73 ;
    END
  END syn_data[23]
  PIN syn_data[24]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1582.55 0.8 1582.85 ;
    END
  END syn_data[24]
  PIN syn_data[25]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1583.23 0.8 1583.53 ;
    END
  END syn_data[25]
  PIN syn_data[26]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1586.63 0.8 1586.93 ;
    END
  END syn_data[26]
  PIN syn_data[27]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1590.71 0.8 1591.01 ;
    END
  END syn_data[27]
  PIN syn_data[28]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1585.95 0.8 1586.25 ;
    END
  END syn_data[28]
  PIN syn_data[29]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2130 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1587.99 0.8 1588.29 ;
    END
  END syn_data[29]
  PIN syn_data[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1217.39 0.8 1217.69 ;
    END
  END syn_data[2]
  PIN syn_data[30]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1247.31 0.8 1247.61 ;
    END
  END syn_data[30]
  PIN syn_data[31]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1248.67 0.8 1248.97 ;
    END
  END syn_data[31]
  PIN syn_data[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1206.51 0.8 1206.81 ;
    END
  END syn_data[3]
  PIN syn_data[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1196.99 0.8 1197.29 ;
    END
  END syn_data[4]
  PIN syn_data[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1198.35 0.8 1198.65 ;
    END
  END syn_data[5]
  PIN syn_data[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1169.11 0.8 1169.41 ;
    END
  END syn_data[6]
  PIN syn_data[7]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1162.31 0.8 1162.61 ;
    END
  END syn_data[7]
  PIN syn_data[8]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1584.59 0.8 1584.89 ;
    END
  END syn_data[8]
  PIN syn_data[9]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.1260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1594.79 0.8 1595.09 ;
    END
  END syn_data[9]
  PIN syn_lane[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 1.4850 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 846.79 0.8 847.09 ;
    END
  END syn_lane[0]
  PIN syn_lane[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 1.4850 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 869.23 0.8 869.53 ;
    END
  END syn_lane[1]
  PIN syn_last
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2130 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 807.35 0.8 807.65 ;
    END
  END syn_last
  PIN syn_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 790.35 0.8 790.65 ;
    END
  END syn_ready
  PIN syn_round[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.4260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 875.35 0.8 875.65 ;
    END
  END syn_round[0]
  PIN syn_round[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 845.43 0.8 845.73 ;
    END
  END syn_round[1]
  PIN syn_round[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 854.95 0.8 855.25 ;
    END
  END syn_round[2]
  PIN syn_round[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 843.39 0.8 843.69 ;
    END
  END syn_round[3]
  PIN syn_round[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 844.07 0.8 844.37 ;
    END
  END syn_round[4]
  PIN syn_round[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2130 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 864.47 0.8 864.77 ;
    END
  END syn_round[5]
  PIN syn_round[6]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 859.03 0.8 859.33 ;
    END
  END syn_round[6]
  PIN syn_valid
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.4260 ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 795.11 0.8 795.41 ;
    END
  END syn_valid
  PIN test_mode
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.7425 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  902.68 0 902.82 0.485 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 2145.28 2426.04 2146.88 ;
        RECT  10.12 2118.08 2426.04 2119.68 ;
        RECT  10.12 2090.88 2426.04 2092.48 ;
        RECT  10.12 2063.68 2426.04 2065.28 ;
        RECT  10.12 2036.48 2426.04 2038.08 ;
        RECT  10.12 2009.28 2426.04 2010.88 ;
        RECT  10.12 1982.08 2426.04 1983.68 ;
        RECT  10.12 1954.88 2426.04 1956.48 ;
        RECT  10.12 1927.68 2426.04 1929.28 ;
        RECT  10.12 1900.48 2426.04 1902.08 ;
        RECT  10.12 1873.28 2426.04 1874.88 ;
        RECT  10.12 1846.08 2426.04 1847.68 ;
        RECT  10.12 1818.88 2426.04 1820.48 ;
        RECT  10.12 1791.68 2426.04 1793.28 ;
        RECT  10.12 1764.48 2426.04 1766.08 ;
        RECT  10.12 1737.28 2426.04 1738.88 ;
        RECT  10.12 1710.08 2426.04 1711.68 ;
        RECT  10.12 1682.88 2426.04 1684.48 ;
        RECT  10.12 1655.68 2426.04 1657.28 ;
        RECT  10.12 1628.48 2426.04 1630.08 ;
        RECT  10.12 1601.28 2426.04 1602.88 ;
        RECT  10.12 1574.08 2426.04 1575.68 ;
        RECT  10.12 1546.88 2426.04 1548.48 ;
        RECT  10.12 1519.68 2426.04 1521.28 ;
        RECT  10.12 1492.48 2426.04 1494.08 ;
        RECT  10.12 1465.28 2426.04 1466.88 ;
        RECT  10.12 1438.08 2426.04 1439.68 ;
        RECT  10.12 1410.88 2426.04 1412.48 ;
        RECT  10.12 1383.68 2426.04 1385.28 ;
        RECT  10.12 1356.48 2426.04 1358.08 ;
        RECT  10.12 1329.28 2426.04 1330.88 ;
        RECT  10.12 1302.08 2426.04 1303.68 ;
        RECT  10.12 1274.88 2426.04 1276.48 ;
        RECT  10.12 1247.68 2426.04 1249.28 ;
        RECT  10.12 1220.48 2426.04 1222.08 ;
        RECT  10.12 1193.28 2426.04 1194.88 ;
        RECT  10.12 1166.08 2426.04 1167.68 ;
        RECT  10.12 1138.88 2426.04 1140.48 ;
        RECT  10.12 1111.68 2426.04 1113.28 ;
        RECT  10.12 1084.48 2426.04 1086.08 ;
        RECT  10.12 1057.28 2426.04 1058.88 ;
        RECT  10.12 1030.08 2426.04 1031.68 ;
        RECT  10.12 1002.88 2426.04 1004.48 ;
        RECT  10.12 975.68 2426.04 977.28 ;
        RECT  10.12 948.48 2426.04 950.08 ;
        RECT  10.12 921.28 2426.04 922.88 ;
        RECT  10.12 894.08 2426.04 895.68 ;
        RECT  10.12 866.88 2426.04 868.48 ;
        RECT  10.12 839.68 2426.04 841.28 ;
        RECT  10.12 812.48 2426.04 814.08 ;
        RECT  10.12 785.28 2426.04 786.88 ;
        RECT  10.12 758.08 2426.04 759.68 ;
        RECT  10.12 730.88 2426.04 732.48 ;
        RECT  10.12 703.68 2426.04 705.28 ;
        RECT  10.12 676.48 2426.04 678.08 ;
        RECT  10.12 649.28 2426.04 650.88 ;
        RECT  10.12 622.08 2426.04 623.68 ;
        RECT  10.12 594.88 2426.04 596.48 ;
        RECT  10.12 567.68 2426.04 569.28 ;
        RECT  10.12 540.48 2426.04 542.08 ;
        RECT  10.12 513.28 2426.04 514.88 ;
        RECT  10.12 486.08 2426.04 487.68 ;
        RECT  10.12 458.88 2426.04 460.48 ;
        RECT  10.12 431.68 2426.04 433.28 ;
        RECT  10.12 404.48 2426.04 406.08 ;
        RECT  10.12 377.28 2426.04 378.88 ;
        RECT  10.12 350.08 2426.04 351.68 ;
        RECT  10.12 322.88 2426.04 324.48 ;
        RECT  10.12 295.68 2426.04 297.28 ;
        RECT  10.12 268.48 2426.04 270.08 ;
        RECT  10.12 241.28 2426.04 242.88 ;
        RECT  10.12 214.08 2426.04 215.68 ;
        RECT  10.12 186.88 2426.04 188.48 ;
        RECT  10.12 159.68 2426.04 161.28 ;
        RECT  10.12 132.48 2426.04 134.08 ;
        RECT  10.12 105.28 2426.04 106.88 ;
        RECT  10.12 78.08 2426.04 79.68 ;
        RECT  10.12 50.88 2426.04 52.48 ;
        RECT  10.12 23.68 2426.04 25.28 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 2131.68 2426.38 2133.28 ;
        RECT  10.12 2104.48 2426.38 2106.08 ;
        RECT  10.12 2077.28 2426.38 2078.88 ;
        RECT  10.12 2050.08 2426.38 2051.68 ;
        RECT  10.12 2022.88 2426.38 2024.48 ;
        RECT  10.12 1995.68 2426.38 1997.28 ;
        RECT  10.12 1968.48 2426.38 1970.08 ;
        RECT  10.12 1941.28 2426.38 1942.88 ;
        RECT  10.12 1914.08 2426.38 1915.68 ;
        RECT  10.12 1886.88 2426.38 1888.48 ;
        RECT  10.12 1859.68 2426.38 1861.28 ;
        RECT  10.12 1832.48 2426.38 1834.08 ;
        RECT  10.12 1805.28 2426.38 1806.88 ;
        RECT  10.12 1778.08 2426.38 1779.68 ;
        RECT  10.12 1750.88 2426.38 1752.48 ;
        RECT  10.12 1723.68 2426.38 1725.28 ;
        RECT  10.12 1696.48 2426.38 1698.08 ;
        RECT  10.12 1669.28 2426.38 1670.88 ;
        RECT  10.12 1642.08 2426.38 1643.68 ;
        RECT  10.12 1614.88 2426.38 1616.48 ;
        RECT  10.12 1587.68 2426.38 1589.28 ;
        RECT  10.12 1560.48 2426.38 1562.08 ;
        RECT  10.12 1533.28 2426.38 1534.88 ;
        RECT  10.12 1506.08 2426.38 1507.68 ;
        RECT  10.12 1478.88 2426.38 1480.48 ;
        RECT  10.12 1451.68 2426.38 1453.28 ;
        RECT  10.12 1424.48 2426.38 1426.08 ;
        RECT  10.12 1397.28 2426.38 1398.88 ;
        RECT  10.12 1370.08 2426.38 1371.68 ;
        RECT  10.12 1342.88 2426.38 1344.48 ;
        RECT  10.12 1315.68 2426.38 1317.28 ;
        RECT  10.12 1288.48 2426.38 1290.08 ;
        RECT  10.12 1261.28 2426.38 1262.88 ;
        RECT  10.12 1234.08 2426.38 1235.68 ;
        RECT  10.12 1206.88 2426.38 1208.48 ;
        RECT  10.12 1179.68 2426.38 1181.28 ;
        RECT  10.12 1152.48 2426.38 1154.08 ;
        RECT  10.12 1125.28 2426.38 1126.88 ;
        RECT  10.12 1098.08 2426.38 1099.68 ;
        RECT  10.12 1070.88 2426.38 1072.48 ;
        RECT  10.12 1043.68 2426.38 1045.28 ;
        RECT  10.12 1016.48 2426.38 1018.08 ;
        RECT  10.12 989.28 2426.38 990.88 ;
        RECT  10.12 962.08 2426.38 963.68 ;
        RECT  10.12 934.88 2426.38 936.48 ;
        RECT  10.12 907.68 2426.38 909.28 ;
        RECT  10.12 880.48 2426.38 882.08 ;
        RECT  10.12 853.28 2426.38 854.88 ;
        RECT  10.12 826.08 2426.38 827.68 ;
        RECT  10.12 798.88 2426.38 800.48 ;
        RECT  10.12 771.68 2426.38 773.28 ;
        RECT  10.12 744.48 2426.38 746.08 ;
        RECT  10.12 717.28 2426.38 718.88 ;
        RECT  10.12 690.08 2426.38 691.68 ;
        RECT  10.12 662.88 2426.38 664.48 ;
        RECT  10.12 635.68 2426.38 637.28 ;
        RECT  10.12 608.48 2426.38 610.08 ;
        RECT  10.12 581.28 2426.38 582.88 ;
        RECT  10.12 554.08 2426.38 555.68 ;
        RECT  10.12 526.88 2426.38 528.48 ;
        RECT  10.12 499.68 2426.38 501.28 ;
        RECT  10.12 472.48 2426.38 474.08 ;
        RECT  10.12 445.28 2426.38 446.88 ;
        RECT  10.12 418.08 2426.38 419.68 ;
        RECT  10.12 390.88 2426.38 392.48 ;
        RECT  10.12 363.68 2426.38 365.28 ;
        RECT  10.12 336.48 2426.38 338.08 ;
        RECT  10.12 309.28 2426.38 310.88 ;
        RECT  10.12 282.08 2426.38 283.68 ;
        RECT  10.12 254.88 2426.38 256.48 ;
        RECT  10.12 227.68 2426.38 229.28 ;
        RECT  10.12 200.48 2426.38 202.08 ;
        RECT  10.12 173.28 2426.38 174.88 ;
        RECT  10.12 146.08 2426.38 147.68 ;
        RECT  10.12 118.88 2426.38 120.48 ;
        RECT  10.12 91.68 2426.38 93.28 ;
        RECT  10.12 64.48 2426.38 66.08 ;
        RECT  10.12 37.28 2426.38 38.88 ;
    END
  END VDD
  OBS
    LAYER nwell ;
     RECT  0 0 2436.16 2162.4 ;
    LAYER pwell ;
     RECT  0 0 2436.16 2162.4 ;
    LAYER li1 ;
     RECT  0 0 2436.16 2162.4 ;
    LAYER met1 ;
     RECT  0 0 2436.16 2162.4 ;
    LAYER met2 ;
     RECT  0 0 2436.16 2162.4 ;
    LAYER met3 ;
     RECT  0 0 2436.16 2162.4 ;
    LAYER met4 ;
     RECT  0 0 2436.16 2162.4 ;
    LAYER met5 ;
     RECT  0 0 2436.16 2162.4 ;
  END
END scd_core
END LIBRARY
