VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_droop_sensor 0 0 ;
  SIZE 12.000 BY 14.000 ;
  SYMMETRY X ;
  PIN mode[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.240 13.440 0.264 13.920 ;
    END
  END mode[0]
  PIN mode[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.720 13.440 0.744 13.920 ;
    END
  END mode[1]
  PIN mode[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.200 13.440 1.224 13.920 ;
    END
  END mode[2]
  PIN mode[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.680 13.440 1.704 13.920 ;
    END
  END mode[3]
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.160 13.440 2.184 13.920 ;
    END
  END start
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.640 13.440 2.664 13.920 ;
    END
  END clk
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.120 13.440 3.144 13.920 ;
    END
  END valid
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.600 13.440 3.624 13.920 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.080 13.440 4.104 13.920 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.560 13.440 4.584 13.920 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.040 13.440 5.064 13.920 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.520 13.440 5.544 13.920 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.000 13.440 6.024 13.920 ;
    END
  END droop[5]
  PIN droop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.480 13.440 6.504 13.920 ;
    END
  END droop[6]
  PIN droop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.960 13.440 6.984 13.920 ;
    END
  END droop[7]
  PIN temperature[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.440 13.440 7.464 13.920 ;
    END
  END temperature[0]
  PIN temperature[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.920 13.440 7.944 13.920 ;
    END
  END temperature[1]
  PIN temperature[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.400 13.440 8.424 13.920 ;
    END
  END temperature[2]
  PIN temperature[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.880 13.440 8.904 13.920 ;
    END
  END temperature[3]
  PIN temperature[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.360 13.440 9.384 13.920 ;
    END
  END temperature[4]
  PIN temperature[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.840 13.440 9.864 13.920 ;
    END
  END temperature[5]
  PIN temperature[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.320 13.440 10.344 13.920 ;
    END
  END temperature[6]
  PIN temperature[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.800 13.440 10.824 13.920 ;
    END
  END temperature[7]
  PIN temperature[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.280 13.440 11.304 13.920 ;
    END
  END temperature[8]
  PIN temperature[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.760 13.440 11.784 13.920 ;
    END
  END temperature[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.432 12.000 0.552 ;
        RECT 0.000 2.352 12.000 2.472 ;
        RECT 0.000 4.272 12.000 4.392 ;
        RECT 0.000 6.192 12.000 6.312 ;
        RECT 0.000 8.112 12.000 8.232 ;
        RECT 0.000 10.032 12.000 10.152 ;
        RECT 0.000 11.952 12.000 12.072 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.392 12.000 1.512 ;
        RECT 0.000 3.312 12.000 3.432 ;
        RECT 0.000 5.232 12.000 5.352 ;
        RECT 0.000 7.152 12.000 7.272 ;
        RECT 0.000 9.072 12.000 9.192 ;
        RECT 0.000 10.992 12.000 11.112 ;
        RECT 0.000 12.912 12.000 13.032 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 14.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 14.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 14.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 14.000 ;
  END
END thermal_droop_sensor

END LIBRARY
