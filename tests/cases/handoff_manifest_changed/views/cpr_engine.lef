VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cpr_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 195.912 BY 130.140 ;
END cpr_engine

END LIBRARY
