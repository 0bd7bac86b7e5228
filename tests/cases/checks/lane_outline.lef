VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO scd_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 689.08 BY 467.84 ;
END scd_lane

END LIBRARY
