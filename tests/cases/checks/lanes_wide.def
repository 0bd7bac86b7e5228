VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scd_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 2200000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 1900 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 2170000 FS DO 1900 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_lane0 scd_lane + FIXED ( 100000 1598520 ) N ;
    - u_lane1 scd_lane + FIXED ( 100000 1095680 ) N ;
    - u_lane2 scd_lane + FIXED ( 100000 597840 ) N ;
    - u_lane3 scd_lane + FIXED ( 100000 100000 ) N ;
END COMPONENTS
END DESIGN
