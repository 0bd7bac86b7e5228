VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO scd_lane
  FOREIGN scd_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 689.08 BY 467.84 ;
END scd_lane

END LIBRARY
