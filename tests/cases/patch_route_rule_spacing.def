VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN patch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 45360 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 813 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 813 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 813 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 813 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 813 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 813 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 813 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 813 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 813 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 813 BY 1 STEP 480 0 ;
TRACKS X 480 DO 832 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 107 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 832 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 107 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 832 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 107 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 832 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 107 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 832 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 107 STEP 420 LAYER Metal5 ;
GCELLGRID X 0 DO 55 STEP 7200 ;
GCELLGRID Y 0 DO 6 STEP 7200 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 440
      + LAYER Metal4 WIDTH 200 SPACING 560
      + LAYER Metal5 WIDTH 200 SPACING 440
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 9 ;
    - spare_g00_00_inv_1 sg13g2_inv_1 + FIXED ( 69600 15120 ) FS ;
    - spare_g00_00_nand2_1 sg13g2_nand2_2 + FIXED ( 60000 15120 ) FS ;
    - spare_g00_00_tie_1 sg13g2_tielo + FIXED ( 64800 15120 ) FS ;
    - u_and sg13g2_and2_1 + PLACED ( 50400 15120 ) FS ;
    - u_buf sg13g2_buf_1 + PLACED ( 20160 7560 ) FS ;
    - u_far sg13g2_inv_1 + PLACED ( 390240 22680 ) FS ;
    - u_far_load sg13g2_buf_1 + PLACED ( 380160 26460 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 30240 3780 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 40320 11340 ) N ;
END COMPONENTS
PINS 4 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 20160 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 399640 24360 ) N ;
    - far + NET far + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -12180 -4000 ) ( 12180 4000 )
        + FIXED ( 12180 12180 ) N ;
    - far_out + NET far_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 399640 30240 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 395040 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 15120 ) ( 395040 15120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 22680 ) ( 395040 22680 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 30240 ) ( 395040 30240 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 37800 ) ( 395040 37800 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 395040 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 11340 ) ( 395040 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 18900 ) ( 395040 18900 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 26460 ) ( 395040 26460 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 34020 ) ( 395040 34020 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 41580 ) ( 395040 41580 ) ;
END SPECIALNETS
NETS 10 ;
    - din ( PIN din ) ( u_buf A ) + USE SIGNAL + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal3 ( 1320 20160 ) ( 20640 * )
      NEW Metal3 TAPER ( 480 20160 ) ( 1320 * )
      NEW Metal2 ( 20640 10200 ) ( * 20160 )
      NEW Metal2 TAPER ( 20640 9240 ) ( * 10200 )
      NEW Metal2 ( 20640 20160 ) Via2_YX
      NEW Metal1 TAPER ( 20640 9240 ) Via1_XY ;
    - dout ( PIN dout ) ( u_nand Y ) + USE SIGNAL
      + ROUTED Metal3 ( 399360 24360 ) ( 399380 * )
      NEW Metal2 ( 399360 12180 ) ( * 24360 )
      NEW Metal1 ( 41760 12180 ) ( 399360 * )
      NEW Metal2 ( 399360 24360 ) Via2_YX
      NEW Metal1 ( 399360 12180 ) Via1_XY ;
    - far ( PIN far ) ( u_far A ) + USE SIGNAL
      + ROUTED Metal3 ( 24000 11340 ) ( 389680 * )
      NEW Metal3 ( 390200 11340 ) ( 390720 * )
      NEW Metal2 ( 390720 11340 ) ( * 24780 )
      NEW Metal2 ( 390720 11340 ) Via2_YX
      NEW Metal1 ( 390720 24780 ) Via1_XY
      NEW Metal3 ( 389680 11340 ) Via3_XX
      NEW Metal3 ( 390200 11340 ) Via3_XX
      NEW Metal4 ( 389680 11340 ) ( 390200 * ) ;
    - far_mid ( u_far Y ) ( u_far_load A ) + USE SIGNAL
      + ROUTED Metal2 ( 380640 28560 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 380640 28560 ) ( 391200 * )
      NEW Metal2 ( 391200 25620 ) ( * 28560 )
      NEW Metal2 ( 391200 28560 ) Via2_YX
      NEW Metal2 ( 380640 28560 ) Via2_YX
      NEW Metal1 ( 380640 28560 ) Via1_XY
      NEW Metal1 ( 391200 25620 ) Via1_XY ;
    - far_out ( PIN far_out ) ( u_far_load X ) + USE SIGNAL
      + ROUTED Metal3 ( 381600 30240 ) ( 399380 * )
      NEW Metal2 ( 381600 29400 ) ( * 30240 )
      NEW Metal2 ( 381600 30240 ) Via2_YX
      NEW Metal1 ( 381600 29400 ) Via1_XY ;
    - n1 ( u_buf X ) ( u_inv A ) ( u_and A ) ( spare_g00_00_nand2_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 61920 16800 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 50880 16800 ) ( 61920 * )
      NEW Metal2 ( 50880 16800 ) ( * 18060 )
      NEW Metal2 ( 30720 8400 ) ( * 18060 )
      NEW Metal2 ( 30720 5460 ) ( * 8400 )
      NEW Metal1 ( 30720 18060 ) ( 50880 * )
      NEW Metal1 ( 21680 8400 ) ( 30720 * )
      NEW Metal2 ( 61920 16800 ) Via2_YX
      NEW Metal2 ( 50880 16800 ) Via2_YX
      NEW Metal1 ( 50880 18060 ) Via1_XY
      NEW Metal1 ( 30720 18060 ) Via1_XY
      NEW Metal1 ( 61920 16800 ) Via1_YY
      NEW Metal1 ( 30720 8400 ) Via1_XY
      NEW Metal1 ( 30720 5460 ) Via1_XY
      NEW Metal3 ( 8000 20660 ) ( 12000 * ) ;
    - n2 ( u_inv Y ) ( u_nand A ) ( u_and B ) ( spare_g00_00_nand2_1 B ) + USE SIGNAL
      + ROUTED Metal2 ( 54240 17220 ) RECT ( -100 45 100 565 ) 
      NEW Metal2 ( 51360 17220 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 51360 17220 ) ( 54240 * )
      NEW Metal3 ( 41760 17220 ) ( 51360 * )
      NEW Metal2 ( 41760 13020 ) ( * 17220 )
      NEW Metal2 ( 41760 6720 ) ( * 13020 )
      NEW Metal1 ( 54240 17220 ) ( 60960 * )
      NEW Metal1 ( 31200 6720 ) ( 41760 * )
      NEW Metal2 ( 54240 17220 ) Via2_YX
      NEW Metal2 ( 51360 17220 ) Via2_YX
      NEW Metal2 ( 41760 17220 ) Via2_YX
      NEW Metal1 ( 54240 17220 ) Via1_XY
      NEW Metal1 ( 51360 17220 ) Via1_XY
      NEW Metal1 ( 41760 13020 ) Via1_XY
      NEW Metal1 ( 41760 6720 ) Via1_XY ;
    - n3 ( u_and X ) + USE SIGNAL ;
    - patch_1 ( spare_g00_00_nand2_1 Y ) ( u_nand B ) + USE SIGNAL
      + ROUTED Metal2 ( 40800 13020 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 40800 13020 ) ( 60960 * )
      NEW Metal2 ( 60960 13020 ) ( * 15960 )
      NEW Metal2 ( 60960 13020 ) Via2_YX
      NEW Metal2 ( 40800 13020 ) Via2_YX
      NEW Metal1 ( 60960 15960 ) Via1_XY
      NEW Metal1 ( 40800 13020 ) Via1_YY ;
    - spare_g00_00_zero_1 ( spare_g00_00_tie_1 L_LO ) ( spare_g00_00_inv_1 A ) + USE SIGNAL
      + ROUTED Metal1 ( 69600 17220 ) ( * 18060 )
      NEW Metal1 ( 66240 18060 ) ( 69600 * )
      NEW Metal1 ( 69600 17220 ) ( 70080 * ) ;
END NETS
END DESIGN
