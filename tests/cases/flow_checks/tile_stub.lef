VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tfu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
END tfu_tile

END LIBRARY
