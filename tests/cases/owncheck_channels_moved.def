# the four partitions of the top, the north-east one moved 24.96 um east of its column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ete_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3438240 2865240 ) ;
COMPONENTS 4 ;
    - u_part0 ete_part + FIXED ( 39840 325080 ) N ;
    - u_part1 ete_part + FIXED ( 1739040 325080 ) N ;
    - u_part2 ete_part + FIXED ( 39840 1595160 ) N ;
    - u_part3 ete_part + FIXED ( 1764000 1595160 ) N ;
END COMPONENTS
END DESIGN
