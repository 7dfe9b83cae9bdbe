# Droop sensor abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_sensor 0 0 ;
  SIZE 24.000 BY 36.000 ;
  SYMMETRY X Y ;

  # signal pins on the south edge, M5
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.004 0.000 2.028 0.192 ;
    END
  END clk
  PIN threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.868 0.000 2.892 0.192 ;
    END
  END threshold[0]
  PIN threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.732 0.000 3.756 0.192 ;
    END
  END threshold[1]
  PIN threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.596 0.000 4.620 0.192 ;
    END
  END threshold[2]
  PIN threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.460 0.000 5.484 0.192 ;
    END
  END threshold[3]
  PIN threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.324 0.000 6.348 0.192 ;
    END
  END threshold[4]
  PIN threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.188 0.000 7.212 0.192 ;
    END
  END threshold[5]
  PIN threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.052 0.000 8.076 0.192 ;
    END
  END threshold[6]
  PIN threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.916 0.000 8.940 0.192 ;
    END
  END threshold[7]
  PIN threshold[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.780 0.000 9.804 0.192 ;
    END
  END threshold[8]
  PIN threshold[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.644 0.000 10.668 0.192 ;
    END
  END threshold[9]
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.508 0.000 11.532 0.192 ;
    END
  END enable
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.372 0.000 12.396 0.192 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.236 0.000 13.260 0.192 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.100 0.000 14.124 0.192 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.964 0.000 14.988 0.192 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.828 0.000 15.852 0.192 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.692 0.000 16.716 0.192 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.556 0.000 17.580 0.192 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.420 0.000 18.444 0.192 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.284 0.000 19.308 0.192 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.148 0.000 20.172 0.192 ;
    END
  END code[9]
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.012 0.000 21.036 0.192 ;
    END
  END code_valid
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.876 0.000 21.900 0.192 ;
    END
  END alarm

  # supply stripes on M6, alternating from the south
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 3.000 23.500 4.152 ;
        RECT 0.500 11.000 23.500 12.152 ;
        RECT 0.500 19.000 23.500 20.152 ;
        RECT 0.500 27.000 23.500 28.152 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 7.000 23.500 8.152 ;
        RECT 0.500 15.000 23.500 16.152 ;
        RECT 0.500 23.000 23.500 24.152 ;
        RECT 0.500 31.000 23.500 32.152 ;
    END
  END VSS

  # no routing on M1 to M5 over the sensor
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 36.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 36.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 36.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 36.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 36.000 ;
  END
END droop_sensor

END LIBRARY
