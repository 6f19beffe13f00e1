VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m13_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1600000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3300 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1580000 N DO 3300 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
- u_regs.u_rf.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 50400 11340 ) FS ;
- u_lane1.u_es.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 50400 400000 ) FS ;
- u_lane1.u_acc.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 50400 1500000 ) N ;
- u_lane3.u_es.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 850000 11340 ) FS ;
- u_lane3.u_acc.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 850000 300000 ) W ;
- u_lane2.u_es.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 850000 600000 ) FS ;
- u_lane2.u_acc.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 850000 900000 ) N ;
- crowded_cell sg13g2_inv_1 + PLACED ( 100000 390000 ) N ;
- free_cell sg13g2_inv_1 + PLACED ( 1200000 1300000 ) N ;
- stray_tie sg13g2_tielo + PLACED ( 1200000 11340 ) N ;
- u_lane1.stray_flop sg13g2_sdfrbpq_1 + PLACED ( 1210000 11340 ) N ;
- spare_g00_00_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 1300000 11340 ) N ;
- clock_driver sg13g2_buf_4 + PLACED ( 1400000 11340 ) N ;
END COMPONENTS
PINS 4 ;
- drop_valid + NET drop_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 800000 ) N ;
- drop_spe + NET drop_spe + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 900000 1599900 ) N ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 300000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 500000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + ROUTED TopMetal2 2000 ( 0 800000 ) ( 1600000 800000 ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
- drop_valid ( PIN drop_valid ) ;
- drop_spe ( PIN drop_spe ) ;
- scan_mode ( PIN scan_mode ) ;
- scan_en ( PIN scan_en ) ;
- stray_zero ( stray_tie L_LO ) ( u_lane1.stray_flop CLK ) ;
- spare_clock ( clock_driver X ) ( spare_g00_00_flop_1 CLK ) ;
END NETS
END DESIGN
