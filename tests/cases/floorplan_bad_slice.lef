VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 176.526 BY 99.36 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 77.188 0.000 77.212 0.060 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 77.288 0.000 77.312 0.060 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 84.288 0.000 84.312 0.060 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 84.388 0.000 84.412 0.060 ;
    END
  END scan_out[1]
  PIN gth_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 99.268 99.300 99.292 99.360 ;
    END
  END gth_valid
  OBS
    LAYER M1 ;
      RECT 0 0 176.526 99.36 ;
    LAYER M6 ;
      RECT 0 0 176.526 99.36 ;
  END
END pb_slice
END LIBRARY
