VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 610 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 610 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 610 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 610 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 610 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - chain0_a sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20000 21760 ) N ;
    - chain0_b sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40240 21760 ) N ;
    - chain0_c sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60480 21760 ) N ;
    - chain1_a sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 80720 21760 ) N ;
    - chain1_b sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100960 21760 ) N ;
    - chain1_c sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 121200 21760 ) N ;
    - chain2_a sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 141440 21760 ) N ;
    - chain2_b sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 161680 21760 ) N ;
    - chain2_c sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 181920 21760 ) N ;
    - chain3_a sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 202160 21760 ) N ;
    - u_sync/stage1_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 222400 21760 ) N ;
END COMPONENTS
PINS 11 ;
    - rnd_valid + NET rnd_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 50000 ) N ;
    - msk_valid + NET msk_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 299500 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 10120 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 30360 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 50600 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 70840 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 91080 500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 111320 500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 131560 500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 151800 500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 172040 500 ) N ;
END PINS
NETS 18 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SCD ) + USE SIGNAL ;
    - chain0_a_q ( chain0_a Q ) ( chain0_b SCD ) + USE SIGNAL ;
    - chain0_b_q ( chain0_b Q ) ( chain0_c SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_c Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SCD ) + USE SIGNAL ;
    - chain1_a_q ( chain1_a Q ) ( chain1_b SCD ) + USE SIGNAL ;
    - chain1_b_q ( chain1_b Q ) ( chain1_c SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_c Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_a SCD ) + USE SIGNAL ;
    - chain2_a_q ( chain2_a Q ) ( chain2_b SCD ) + USE SIGNAL ;
    - chain2_b_q ( chain2_b Q ) ( chain2_c SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_c Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_a SCD ) + USE SIGNAL ;
    - chain3_a_q ( chain3_a Q ) ( u_sync/stage1_reg SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_sync/stage1_reg Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_a SCE ) ( chain0_b SCE ) ( chain0_c SCE ) ( chain1_a SCE ) ( chain1_b SCE ) ( chain1_c SCE ) ( chain2_a SCE ) ( chain2_b SCE ) ( chain2_c SCE ) ( chain3_a SCE ) ( u_sync/stage1_reg SCE ) + USE SIGNAL ;
    - rnd_valid ( PIN rnd_valid ) + USE SIGNAL ;
    - msk_valid ( PIN msk_valid ) + USE SIGNAL ;
END NETS
END DESIGN
