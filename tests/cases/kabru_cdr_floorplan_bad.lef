VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO cdr_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 96.768 BY 60.480 ;
  PIN afe_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 48.372 0 48.396 0.24 ;
    END
  END afe_data[0]
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 20.000 60.228 20.240 60.252 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 30.000 60.228 30.240 60.252 ;
    END
  END scan_out
  OBS
    LAYER M1 ;
      RECT 0 0 96.768 60.480 ;
  END
END cdr_lane

END LIBRARY
