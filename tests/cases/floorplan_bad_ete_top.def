VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ete_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 6230 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_part0 ete_part + FIXED ( 39840 300000 ) N ;
    - u_part1 ete_part + FIXED ( 1499840 300000 ) N ;
    - u_part2 ete_part + FIXED ( 39840 1137800 ) N ;
    - u_part3 ete_part + FIXED ( 1499840 1137800 ) N ;
    - u_table0 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 4800 3780 ) N ;
    - u_table1 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 261760 3780 ) FS ;
    - u_fifo RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2310000 3780 ) FS ;
    - core_flop sg13g2_sdfrbpq_1 + PLACED ( 1000320 3780 ) N ;
    - up_flop sg13g2_sdfrbpq_1 + PLACED ( 2000160 3780 ) N ;
    - u_sync.stage_one sg13g2_sdfrbpq_1 + PLACED ( 2100000 3780 ) N ;
    - stray sg13g2_nand2_1 + PLACED ( 1460160 700000 ) N ;
END COMPONENTS
PINS 15 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1500000 360 ) N ;
    - up_clk + NET up_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2999640 150000 ) N ;
    - link0_data[0] + NET link0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 250000 ) N ;
    - link0_valid + NET link0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 253360 ) N ;
    - link1_data[0] + NET link1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 100000 ) N ;
    - link1_valid + NET link1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 103360 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 280000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200000 ) N ;
    - rec_ready + NET rec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2999640 160000 ) N ;
    - up_rst_n + NET up_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2999640 170000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1400160 360 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1404000 360 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1407840 360 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1411680 360 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1415520 360 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) + USE CLOCK ;
    - up_clk ( PIN up_clk ) ( up_flop CLK ) ( u_sync.stage_one CLK ) + USE CLOCK ;
    - scan_in[16] ( PIN scan_in[16] ) ( core_flop SCD ) + USE SIGNAL ;
    - core_q ( core_flop Q ) ( up_flop SCD ) ( u_sync.stage_one D ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( up_flop Q ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_sync.stage_one SCD ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_sync.stage_one Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_flop SCE ) ( up_flop SCE ) ( u_sync.stage_one SCE ) + USE SIGNAL ;
    - link0_data[0] ( PIN link0_data[0] ) ( stray A ) + USE SIGNAL ;
END NETS
END DESIGN
