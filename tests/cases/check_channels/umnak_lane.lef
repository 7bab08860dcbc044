VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO umnak_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 112.968 BY 145.8 ;
END umnak_lane

END LIBRARY
