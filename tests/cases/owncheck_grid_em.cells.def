# an inverter on a Metal1 rail, flipped so that its VDD pin sits on the rail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ete_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - inverter sg13g2_inv_1 + PLACED ( 10000 3780 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 ) ;
END SPECIALNETS
END DESIGN
