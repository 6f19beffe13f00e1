VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_used ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 199680 18900 ) ;
ROW ROW_0 CoreSite 0 0 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 416 BY 1 STEP 480 0 ;
COMPONENTS 25 ;
    - spare_g00_00_and2_1 sg13g2_and2_2 + FIXED ( 104160 11340 ) FS ;
    - spare_g00_00_aoi_1 sg13g2_a22oi_1 + FIXED ( 90720 11340 ) FS ;
    - spare_g00_00_aoi_2 sg13g2_a22oi_1 + FIXED ( 93600 11340 ) FS ;
    - spare_g00_00_buf_1 sg13g2_buf_4 + FIXED ( 107040 3780 ) FS ;
    - spare_g00_00_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 90240 3780 ) FS ;
    - spare_g00_00_inv_1 sg13g2_inv_2 + FIXED ( 108000 7560 ) N ;
    - spare_g00_00_inv_2 sg13g2_inv_2 + FIXED ( 109920 7560 ) N ;
    - spare_g00_00_mux2_1 sg13g2_mux2_2 + FIXED ( 98880 11340 ) FS ;
    - spare_g00_00_nand2_1 sg13g2_nand2_2 + FIXED ( 90720 7560 ) N ;
    - spare_g00_00_nand2_2 sg13g2_nand2_2 + FIXED ( 93600 7560 ) N ;
    - spare_g00_00_nand2_3 sg13g2_nand2_2 + FIXED ( 96480 7560 ) N ;
    - spare_g00_00_nand2_4 sg13g2_nand2_2 + FIXED ( 99360 7560 ) N ;
    - spare_g00_00_nor2_1 sg13g2_nor2_2 + FIXED ( 102240 7560 ) N ;
    - spare_g00_00_nor2_2 sg13g2_nor2_2 + FIXED ( 105120 7560 ) N ;
    - spare_g00_00_oai_1 sg13g2_o21ai_1 + FIXED ( 96480 11340 ) FS ;
    - spare_g00_00_or2_1 sg13g2_or2_2 + FIXED ( 107040 11340 ) FS ;
    - spare_g00_00_tie_1 sg13g2_tielo + FIXED ( 109920 11340 ) FS ;
    - spare_g00_00_tie_2 sg13g2_tielo + FIXED ( 110880 3780 ) FS ;
    - spare_g00_00_tie_3 sg13g2_tielo + FIXED ( 111840 7560 ) N ;
    - spare_g00_00_tie_4 sg13g2_tielo + FIXED ( 111840 11340 ) FS ;
    - spare_g00_00_tie_5 sg13g2_tielo + FIXED ( 112800 3780 ) FS ;
    - u_drive_a sg13g2_inv_1 + FIXED ( 60000 0 ) N ;
    - u_drive_b sg13g2_inv_1 + FIXED ( 62400 0 ) N ;
    - u_load_1 sg13g2_inv_1 + FIXED ( 120000 0 ) N ;
    - u_load_2 sg13g2_inv_1 + FIXED ( 122400 0 ) N ;
END COMPONENTS
PINS 4 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - out_1 + NET out_1 + DIRECTION OUTPUT + USE SIGNAL ;
    - out_2 + NET out_2 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - in_a ( PIN in_a ) ( u_drive_a A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( u_drive_b A ) + USE SIGNAL ;
    - logic_a ( u_drive_a Y ) ( spare_g00_00_nand2_1 A ) + USE SIGNAL ;
    - logic_b ( u_drive_b Y ) ( spare_g00_00_nand2_1 B ) + USE SIGNAL ;
    - patch_1 ( spare_g00_00_nand2_1 Y ) ( spare_g00_00_inv_1 A ) ( u_load_1 A ) + USE SIGNAL ;
    - patch_2 ( spare_g00_00_inv_1 Y ) ( u_load_2 A ) + USE SIGNAL ;
    - out_1 ( PIN out_1 ) ( u_load_1 Y ) + USE SIGNAL ;
    - out_2 ( PIN out_2 ) ( u_load_2 Y ) + USE SIGNAL ;
    - spare_g00_00_zero_1 ( spare_g00_00_tie_1 L_LO ) ( spare_g00_00_flop_1 CLK ) ( spare_g00_00_flop_1 RESET_B ) ( spare_g00_00_flop_1 SCD ) ( spare_g00_00_flop_1 D ) ( spare_g00_00_flop_1 SCE ) ( spare_g00_00_buf_1 A ) + USE SIGNAL ;
    - spare_g00_00_zero_2 ( spare_g00_00_tie_2 L_LO ) ( spare_g00_00_nand2_2 A ) ( spare_g00_00_nand2_2 B ) ( spare_g00_00_nand2_3 A ) ( spare_g00_00_nand2_3 B ) ( spare_g00_00_nand2_4 A ) ( spare_g00_00_nand2_4 B ) ( spare_g00_00_nor2_1 A ) ( spare_g00_00_nor2_1 B ) + USE SIGNAL ;
    - spare_g00_00_zero_3 ( spare_g00_00_tie_3 L_LO ) ( spare_g00_00_nor2_2 A ) ( spare_g00_00_nor2_2 B ) ( spare_g00_00_inv_2 A ) ( spare_g00_00_aoi_1 B1 ) ( spare_g00_00_aoi_1 B2 ) ( spare_g00_00_aoi_1 A2 ) ( spare_g00_00_aoi_1 A1 ) + USE SIGNAL ;
    - spare_g00_00_zero_4 ( spare_g00_00_tie_4 L_LO ) ( spare_g00_00_aoi_2 B1 ) ( spare_g00_00_aoi_2 B2 ) ( spare_g00_00_aoi_2 A2 ) ( spare_g00_00_aoi_2 A1 ) ( spare_g00_00_oai_1 B1 ) ( spare_g00_00_oai_1 A1 ) ( spare_g00_00_oai_1 A2 ) ( spare_g00_00_mux2_1 A0 ) + USE SIGNAL ;
    - spare_g00_00_zero_5 ( spare_g00_00_tie_5 L_LO ) ( spare_g00_00_mux2_1 A1 ) ( spare_g00_00_mux2_1 S ) ( spare_g00_00_and2_1 A ) ( spare_g00_00_and2_1 B ) ( spare_g00_00_or2_1 B ) ( spare_g00_00_or2_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
