VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO ete_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1400 BY 800 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 699.9 0 700.1 0.72 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
      RECT 0 0 1400 800 ;
  END
END ete_part

END LIBRARY
