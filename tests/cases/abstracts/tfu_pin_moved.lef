VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tfu
  FOREIGN tfu 0 0 ;
  CLASS BLOCK ;
  SIZE 501.552 BY 141.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.752 0.095 250.776 0.108 ;
        RECT  250.752 0 250.776 0.092 ;
        RECT  250.752 0 250.776 0.084 ;
      LAYER M6 ;
        RECT  250.724 0.064 250.78 0.096 ;
        RECT  250.632 0.064 250.756 0.096 ;
    END
  END clk
  PIN fill_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.768 0 138.792 0.072 ;
        RECT  138.768 0.06 138.792 0.084 ;
        RECT  138.768 0 138.792 0.084 ;
    END
  END fill_data[0]
  PIN tex_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.096 141.408 6.12 141.48 ;
        RECT  6.096 141.396 6.12 141.42 ;
        RECT  6.096 141.396 6.12 141.48 ;
    END
  END tex_data[0]
  OBS
    LAYER M1 ;
     RECT  0 0 501.552 141.48 ;
    LAYER M5 ;
     RECT  0 0.204 501.552 141.276 ;
     RECT  0 141.276 5.976 141.48 ;
  END
END tfu
END LIBRARY
