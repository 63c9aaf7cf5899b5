# a crossing of a Metal5 and a Metal4 strap, each 1.8 um wide, joined by a via of 16 cuts
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ete_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_1800_1800_4_4_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 85 85 85 85  + ROWCOL 4 4  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1800 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 1800 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 50000 ) via4_5_1800_1800_4_4_480_480 ;
END SPECIALNETS
END DESIGN
