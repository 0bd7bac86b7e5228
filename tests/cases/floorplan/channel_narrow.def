VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scd_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2409480 2458880 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5194 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 2445280 FS DO 5194 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - u_round_buffer/u_high/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 120060 867660 ) N ;
    - u_round_buffer/u_low/u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 120060 1350660 ) N ;
    - u_mask_store/u_bank0/u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1899340 424400 ) FS ;
    - u_mask_store/u_bank1/u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1899340 886700 ) N ;
    - u_mask_store/u_bank2/u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1899340 1304000 ) FS ;
    - u_mask_store/u_bank3/u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1899340 1811300 ) N ;
END COMPONENTS
PINS 4 ;
    - syn_valid + NET syn_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 1100000 ) N ;
    - cor_valid + NET cor_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2408980 1320000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1200000 500 ) N ;
    - apb_sel + NET apb_sel + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 400000 500 ) N ;
END PINS
NETS 4 ;
    - syn_valid ( PIN syn_valid ) + USE SIGNAL ;
    - cor_valid ( PIN cor_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - apb_sel ( PIN apb_sel ) + USE SIGNAL ;
END NETS
END DESIGN
