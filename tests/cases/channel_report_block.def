VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m13_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1990080 1254960 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4104 BY 1 STEP 480 0 ;
ROW ROW_325 CoreSite 10080 1239840 FS DO 4104 BY 1 STEP 480 0 ;
TRACKS X 480 DO 4145 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 2987 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 4145 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 2987 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 4145 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 2987 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 4145 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 2987 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 4145 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 2987 STEP 420 LAYER Metal5 ;
COMPONENTS 7 ;
    - u_lane1.u_acc.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 100260 859260 ) N ;
    - u_lane1.u_es.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100400 426205 ) FS ;
    - u_lane2.u_acc.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1105860 859260 ) N ;
    - u_lane2.u_es.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1187600 477480 ) FS ;
    - u_lane3.u_acc.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1105860 393120 ) N ;
    - u_lane3.u_es.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1187600 11340 ) FS ;
    - u_regs.u_rf.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100260 11340 ) FS ;
END COMPONENTS
END DESIGN
