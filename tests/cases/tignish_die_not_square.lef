VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tdi_core
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1984.455 BY 1950.000 ;
END tdi_core

END LIBRARY
