VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ete_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1659.36 BY 1232.28 ;
END ete_part

END LIBRARY
