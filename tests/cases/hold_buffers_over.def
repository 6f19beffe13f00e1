VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 6 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 2000 3780 ) N ;
    - first sg13g2_dfrbpq_1 + PLACED ( 10000 3780 ) N ;
    - second sg13g2_dfrbpq_1 + PLACED ( 10000 11340 ) N ;
    - hold1 sg13g2_buf_4 + PLACED ( 20000 3780 ) N ;
    - hold2 sg13g2_buf_4 + PLACED ( 20000 11340 ) N ;
    - tie sg13g2_tiehi + PLACED ( 30000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 20000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( first CLK ) ( second CLK ) + USE CLOCK ;
    - reset ( tie L_HI ) ( first RESET_B ) ( second RESET_B ) ;
    - first_q ( first Q ) ( hold1 A ) ;
    - hold_net1 ( hold1 X ) ( hold2 A ) ;
    - hold_net2 ( hold2 X ) ( second D ) ( first D ) ;
END NETS
END DESIGN
