VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tfu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 10 ;
  PIN texel_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.024 9.808 5.048 10 ;
    END
  END texel_data[0]
  PIN texel_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.072 9.808 5.096 10 ;
    END
  END texel_data[1]
  PIN texel_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.032 9.808 6.056 10 ;
    END
  END texel_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20 0 20.024 0.192 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.096 0 20.12 0.192 ;
    END
  END scan_out[0]
END tfu_tile

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8 BY 10 ;
END fakeregfile_128x64

END LIBRARY
