VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_no_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
TRACKS X 240 DO 80 STEP 480 LAYER Metal1 ;
TRACKS Y 240 DO 80 STEP 480 LAYER Metal1 ;
TRACKS X 240 DO 80 STEP 480 LAYER Metal2 ;
TRACKS Y 240 DO 80 STEP 480 LAYER Metal2 ;
TRACKS X 240 DO 80 STEP 480 LAYER Metal3 ;
TRACKS Y 240 DO 80 STEP 480 LAYER Metal3 ;
TRACKS X 240 DO 80 STEP 480 LAYER Metal4 ;
TRACKS Y 240 DO 80 STEP 480 LAYER Metal4 ;
TRACKS X 240 DO 80 STEP 480 LAYER Metal5 ;
TRACKS Y 240 DO 80 STEP 480 LAYER Metal5 ;
COMPONENTS 5 ;
    - first sg13g2_dfrbpq_1 + PLACED ( 10000 3780 ) N ;
    - second sg13g2_dfrbpq_1 + PLACED ( 10000 11340 ) N ;
    - hold1 sg13g2_buf_4 + PLACED ( 20000 3780 ) N ;
    - hold2 sg13g2_buf_4 + PLACED ( 20000 11340 ) N ;
    - tie sg13g2_tiehi + PLACED ( 30000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 20000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE CLOCK ;
    - reset ( tie L_HI ) ( first RESET_B ) ( second RESET_B ) ;
    - first_q ( first Q ) ( hold1 A ) ;
    - hold_net1 ( hold1 X ) ( hold2 A ) ;
    - hold_net2 ( hold2 X ) ( second D ) ( first D ) ;
END NETS
END DESIGN
