MACRO scd_lane
  PIN rnd_data[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
  END rnd_data[0]
  PIN rnd_data[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.0600 ;
  END rnd_data[1]
END scd_lane
