# a few placed cells of which two are hold buffers, about 11.5% of the cell area. The filler,
# the setup buffer and the register named for hold are no hold buffers, and the spare cells,
# which would bring the share under 8%, are left out of the cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ete_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 15120 ) ;
COMPONENTS 12 ;
    - _101_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - _102_ sg13g2_a21oi_1 + PLACED ( 1440 0 ) N ;
    - _103_ sg13g2_xor2_1 + PLACED ( 3360 0 ) N ;
    - u_order.hold_count\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - u_order.hold_count\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - rebuffer7 sg13g2_buf_2 + PLACED ( 7200 0 ) N ;
    - hold1 sg13g2_dlygate4sd2_1 + PLACED ( 20000 3780 ) FS ;
    - hold2 sg13g2_buf_1 + PLACED ( 20000 7560 ) N ;
    - FILLER_0_3 sg13g2_fill_8 + PLACED ( 9600 0 ) N ;
    - spare_001_sdfrbpq_1 sg13g2_sdfrbpq_1 + FIXED ( 24000 0 ) N ;
    - spare_001_mux2_1 sg13g2_mux2_1 + FIXED ( 40800 0 ) N ;
    - spare_001_nand2_1 sg13g2_nand2_1 + FIXED ( 45600 0 ) N ;
END COMPONENTS
END DESIGN
