VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tfu
  FOREIGN tfu 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4 BY 4 ;
  PIN fill_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.16 0 2.184 0.084 ;
    END
  END fill_data[0]
  OBS
    LAYER M5 ;
     RECT  2.208 0 2.232 0.2 ;
     RECT  2.16 0.12 2.184 0.3 ;
     RECT  1.0 1.0 3.0 3.0 ;
  END
END tfu

END LIBRARY
