VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_nand sg13g2_nand4_1 + PLACED ( 2400 3780 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 7200 3780 ) N ;
    - u_hold sg13g2_dlygate4sd3_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
END DESIGN
