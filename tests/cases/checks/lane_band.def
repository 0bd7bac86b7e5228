VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18400 10880 ) ;
ROW ROW_0 unithd 0 0 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 40 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 0 5440 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 0 8160 FS DO 40 BY 1 STEP 460 0 ;
COMPONENTS 20 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 2720 ) FS ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 5440 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 8160 ) FS ;
    - u_first_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 460 0 ) N ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_8 + PLACED ( 7820 0 ) N ;
    - DECAP_0_0 sky130_fd_sc_hd__decap_8 + PLACED ( 11500 0 ) N ;
    - u_second_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 460 2720 ) FS ;
    - FILLER_1_0 sky130_fd_sc_hd__fill_8 + PLACED ( 7820 2720 ) FS ;
    - DECAP_1_0 sky130_fd_sc_hd__decap_8 + PLACED ( 11500 2720 ) FS ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_4 + PLACED ( 460 5440 ) N ;
    - FILLER_2_0 sky130_fd_sc_hd__fill_8 + PLACED ( 3220 5440 ) N ;
    - DECAP_2_0 sky130_fd_sc_hd__decap_8 + PLACED ( 6900 5440 ) N ;
    - u_third_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 9200 5440 ) N ;
    - u_fourth_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 9200 8160 ) FS ;
    - u_repair_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 16560 0 ) N ;
    - ANTENNA_2 sky130_fd_sc_hd__diode_2 + PLACED ( 16560 2720 ) FS ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 460 8160 ) FS ;
    - FILLER_3_0 sky130_fd_sc_hd__fill_8 + PLACED ( 1380 8160 ) FS ;
    - DECAP_3_0 sky130_fd_sc_hd__decap_8 + PLACED ( 5060 8160 ) FS ;
END COMPONENTS
END DESIGN
