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
COMPONENTS 11 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 2720 ) FS ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 5440 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 8160 ) FS ;
    - u_reg_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 460 0 ) N ;
    - u_reg_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 7820 0 ) N ;
    - u_reg_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 460 2720 ) FS ;
    - u_reg_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 7820 2720 ) FS ;
    - u_reg_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 460 5440 ) N ;
    - u_reg_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 7820 5440 ) N ;
    - u_reg_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 460 8160 ) FS ;
END COMPONENTS
END DESIGN
