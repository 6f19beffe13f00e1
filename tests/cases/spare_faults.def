VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 399840 60480 ) ;
ROW ROW_0 CoreSite 0 0 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 833 BY 1 STEP 480 0 ;
COMPONENTS 27 ;
    - spare_g00_00_and2_1 sg13g2_and2_2 + FIXED ( 52320 0 ) N ;
    - spare_g00_00_aoi_1 sg13g2_a22oi_1 + FIXED ( 58080 0 ) N ;
    - spare_g00_00_aoi_2 sg13g2_a22oi_1 + FIXED ( 60960 0 ) N ;
    - spare_g00_00_buf_1 sg13g2_buf_2 + FIXED ( 71520 0 ) N ;
    - spare_g00_00_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 75360 0 ) N ;
    - spare_g00_00_flop_2 sg13g2_sdfrbpq_1 + FIXED ( 103680 0 ) N ;
    - spare_g00_00_inv_1 sg13g2_inv_2 + FIXED ( 31200 0 ) N ;
    - spare_g00_00_inv_2 sg13g2_inv_2 + PLACED ( 33120 0 ) N ;
    - spare_g00_00_mux2_1 sg13g2_mux2_2 + FIXED ( 66240 0 ) N ;
    - spare_g00_00_nand2_1 sg13g2_nand2_2 + FIXED ( 35040 0 ) N ;
    - spare_g00_00_nand2_2 sg13g2_nand2_2 + FIXED ( 37920 0 ) N ;
    - spare_g00_00_nand2_3 sg13g2_nand2_2 + FIXED ( 40800 0 ) N ;
    - spare_g00_00_nand2_4 sg13g2_nand2_2 + FIXED ( 43680 0 ) N ;
    - spare_g00_00_nor2_1 sg13g2_nor2_2 + FIXED ( 46560 0 ) N ;
    - spare_g00_00_nor2_2 sg13g2_nor2_2 + FIXED ( 49440 0 ) N ;
    - spare_g00_00_oai_1 sg13g2_o21ai_1 + FIXED ( 63840 0 ) N ;
    - spare_g00_00_or2_1 sg13g2_or2_2 + FIXED ( 55200 0 ) N ;
    - spare_g00_00_tie_1 sg13g2_tielo + FIXED ( 92160 0 ) N ;
    - spare_g00_00_tie_2 sg13g2_tielo + FIXED ( 94080 0 ) N ;
    - spare_g00_00_tie_3 sg13g2_tielo + FIXED ( 96000 0 ) N ;
    - spare_g00_00_tie_4 sg13g2_tielo + FIXED ( 97920 0 ) N ;
    - spare_g00_00_tie_5 sg13g2_tielo + FIXED ( 99840 0 ) N ;
    - spare_g0_0_inv_1 sg13g2_inv_2 + FIXED ( 101760 0 ) N ;
    - u_logic sg13g2_inv_1 + FIXED ( 29760 0 ) N ;
    - u_reg sg13g2_dfrbpq_1 + FIXED ( 0 0 ) N ;
    - u_reg2 sg13g2_sdfrbpq_1 + FIXED ( 12960 0 ) N ;
    - u_reg3 sg13g2_sdfrbpq_1 + FIXED ( 120480 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_reg3 CLK ) ( spare_g00_00_flop_1 CLK ) ( u_reg2 CLK ) ( u_reg CLK ) + USE CLOCK ;
    - logic_y ( spare_g00_00_nand2_1 B ) ( u_reg D ) ( u_logic Y ) + USE SIGNAL ;
    - reg_q ( spare_g00_00_flop_2 SCD ) ( u_reg2 SCD ) ( u_reg Q ) + USE SIGNAL ;
    - spare_g00_00_and2_1_out ( u_logic A ) ( spare_g00_00_and2_1 X ) + USE SIGNAL ;
    - spare_g00_00_flop_1_out ( u_reg3 SCD ) ( spare_g00_00_flop_1 Q ) + USE SIGNAL ;
    - spare_g00_00_zero_1 ( spare_g00_00_flop_2 RESET_B ) ( spare_g00_00_flop_2 CLK ) ( spare_g00_00_flop_2 SCE ) ( spare_g00_00_flop_2 D ) ( spare_g00_00_nand2_3 B ) ( spare_g00_00_nand2_3 A ) ( spare_g00_00_nand2_2 B )
      ( spare_g00_00_nand2_2 A ) ( spare_g00_00_nand2_1 A ) ( spare_g00_00_inv_2 A ) ( spare_g00_00_inv_1 A ) ( spare_g00_00_tie_1 L_LO ) + USE SIGNAL ;
    - spare_g00_00_zero_2 ( spare_g00_00_and2_1 B ) ( spare_g00_00_and2_1 A ) ( spare_g00_00_nor2_2 B ) ( spare_g00_00_nor2_2 A ) ( spare_g00_00_nor2_1 B ) ( spare_g00_00_nor2_1 A ) ( spare_g00_00_nand2_4 B )
      ( spare_g00_00_nand2_4 A ) ( spare_g00_00_tie_2 L_LO ) + USE SIGNAL ;
    - spare_g00_00_zero_3 ( spare_g00_00_aoi_2 B2 ) ( spare_g00_00_aoi_2 B1 ) ( spare_g00_00_aoi_1 A1 ) ( spare_g00_00_aoi_1 A2 ) ( spare_g00_00_aoi_1 B2 ) ( spare_g00_00_aoi_1 B1 ) ( spare_g00_00_or2_1 A )
      ( spare_g00_00_tie_3 L_LO ) + USE SIGNAL ;
    - spare_g00_00_zero_4 ( spare_g00_00_mux2_1 S ) ( spare_g00_00_mux2_1 A1 ) ( spare_g00_00_mux2_1 A0 ) ( spare_g00_00_oai_1 A2 ) ( spare_g00_00_oai_1 A1 ) ( spare_g00_00_oai_1 B1 ) ( spare_g00_00_aoi_2 A1 )
      ( spare_g00_00_aoi_2 A2 ) ( spare_g00_00_tie_4 L_LO ) + USE SIGNAL ;
    - spare_g00_00_zero_5 ( spare_g00_00_flop_1 SCE ) ( spare_g00_00_flop_1 D ) ( spare_g00_00_flop_1 SCD ) ( spare_g00_00_flop_1 RESET_B ) ( spare_g00_00_buf_1 A ) ( spare_g00_00_tie_5 L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
