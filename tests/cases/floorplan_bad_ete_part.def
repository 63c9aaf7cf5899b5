VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ete_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 3105 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_bank0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 776450 ) N ;
    - u_bank1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 720000 776450 ) FS ;
    - first_a sg13g2_sdfrbpq_1 + PLACED ( 100320 3780 ) N ;
    - first_b sg13g2_sdfrbpq_1 + PLACED ( 200160 3780 ) N ;
    - second_a sg13g2_sdfrbpq_1 + PLACED ( 400320 3780 ) N ;
    - loose sg13g2_sdfrbpq_1 + PLACED ( 600000 3780 ) N ;
    - plain sg13g2_dfrbpq_1 + PLACED ( 800160 3780 ) N ;
    - crowded sg13g2_buf_2 + PLACED ( 100320 770040 ) N ;
    - chain_buffer sg13g2_buf_2 + PLACED ( 1200000 3780 ) N ;
END COMPONENTS
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2000 -400000 ) ( 2000 400000 )
        + FIXED ( 300000 500000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 750240 360 ) N ;
    - hit_data[0] + NET hit_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 999640 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200160 360 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 1100160 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1150080 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1153920 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1157760 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1161600 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1165440 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1169280 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1173120 360 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( first_a CLK ) ( first_b CLK ) ( second_a CLK ) ( loose CLK ) ( plain CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_a SCD ) + USE SIGNAL ;
    - first_a_q ( first_a Q ) ( first_b SCD ) + USE SIGNAL ;
    - first_b_q ( first_b Q ) ( chain_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_buffer X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( second_a SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( second_a Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( loose SCD ) ( plain D ) + USE SIGNAL ;
    - hit_data[0] ( PIN hit_data[0] ) ( crowded A ) + USE SIGNAL ;
END NETS
END DESIGN
