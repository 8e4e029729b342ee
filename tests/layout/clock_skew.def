VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 83 BY 1 STEP 480 0 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal1 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 124 STEP 480 LAYER Metal2 ;
TRACKS Y 480 DO 124 STEP 480 LAYER Metal2 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 124 STEP 480 LAYER Metal4 ;
TRACKS Y 480 DO 124 STEP 480 LAYER Metal4 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal5 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 26 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 26 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
GCELLGRID X 0 DO 8 STEP 7200 ;
GCELLGRID Y 0 DO 8 STEP 7200 ;
COMPONENTS 10 ;
    - delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 10080 26460 ) N ;
    - delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 10560 30240 ) FS ;
    - delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 14880 30240 ) FS ;
    - delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 19200 30240 ) FS ;
    - delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 20160 34020 ) N ;
    - delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 15840 34020 ) N ;
    - delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 19680 37800 ) FS ;
    - delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 15360 37800 ) FS ;
    - late sg13g2_dfrbpq_1 + PLACED ( 10080 41580 ) N ;
    - early sg13g2_dfrbpq_1 + PLACED ( 20160 18900 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 29820 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 36540 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 22560 59640 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 37380 ) N ;
END PINS
NETS 12 ;
    - c[1] ( delay_1 A ) ( delay_0 X ) + USE SIGNAL
      + ROUTED Metal3 ( 11040 30240 ) ( 13920 * )
      NEW Metal2 ( 13920 29400 ) ( * 30240 )
      NEW Metal2 ( 11040 30240 ) ( * 32340 )
      NEW Metal2 ( 13920 30240 ) Via2_YX
      NEW Metal2 ( 11040 30240 ) Via2_YX
      NEW Metal1 ( 11040 32340 ) Via1_XY
      NEW Metal1 ( 13920 29400 ) Via1_XY ;
    - c[2] ( delay_2 A ) ( delay_1 X ) + USE SIGNAL
      + ROUTED Metal2 ( 15360 31080 ) ( * 32340 )
      NEW Metal2 ( 14400 31080 ) ( 15360 * )
      NEW Metal1 ( 15360 32340 ) Via1_XY
      NEW Metal1 ( 14400 31080 ) Via1_XY ;
    - c[3] ( delay_3 A ) ( delay_2 X ) + USE SIGNAL
      + ROUTED Metal2 ( 19680 31080 ) ( * 32340 )
      NEW Metal2 ( 18720 31080 ) ( 19680 * )
      NEW Metal1 ( 19680 32340 ) Via1_XY
      NEW Metal1 ( 18720 31080 ) Via1_XY ;
    - c[4] ( delay_4 A ) ( delay_3 X ) + USE SIGNAL
      + ROUTED Metal2 ( 20640 35700 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 20640 35700 ) ( 23040 * )
      NEW Metal2 ( 23040 33180 ) ( * 35700 )
      NEW Metal2 ( 23040 35700 ) Via2_YX
      NEW Metal2 ( 20640 35700 ) Via2_YX
      NEW Metal1 ( 20640 35700 ) Via1_XY
      NEW Metal1 ( 23040 33180 ) Via1_XY ;
    - c[5] ( delay_5 A ) ( delay_4 X ) + USE SIGNAL
      + ROUTED Metal2 ( 24000 36540 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 16320 36540 ) ( 24000 * )
      NEW Metal2 ( 16320 35700 ) ( * 36540 )
      NEW Metal2 ( 24000 36540 ) Via2_YX
      NEW Metal2 ( 16320 36540 ) Via2_YX
      NEW Metal1 ( 24000 36540 ) Via1_XY
      NEW Metal1 ( 16320 35700 ) Via1_XY ;
    - c[6] ( delay_6 A ) ( delay_5 X ) + USE SIGNAL
      + ROUTED Metal2 ( 20160 36960 ) ( * 39900 )
      NEW Metal2 ( 19680 36960 ) ( 20160 * )
      NEW Metal1 ( 20160 39900 ) Via1_XY
      NEW Metal1 ( 19680 36960 ) Via1_XY ;
    - c[7] ( delay_7 A ) ( delay_6 X ) + USE SIGNAL
      + ROUTED Metal2 ( 15840 39900 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 15840 39900 ) ( 23520 * )
      NEW Metal2 ( 23520 39900 ) ( * 40740 )
      NEW Metal2 ( 23520 39900 ) Via2_YX
      NEW Metal2 ( 15840 39900 ) Via2_YX
      NEW Metal1 ( 23520 40740 ) Via1_XY
      NEW Metal1 ( 15840 39900 ) Via1_XY ;
    - c[8] ( late CLK ) ( delay_7 X ) + USE SIGNAL
      + ROUTED Metal2 ( 16800 43260 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 16800 43260 ) ( 19200 * )
      NEW Metal2 ( 19200 40740 ) ( * 43260 )
      NEW Metal2 ( 19200 43260 ) Via2_YX
      NEW Metal2 ( 16800 43260 ) Via2_YX
      NEW Metal1 ( 16800 43260 ) Via1_XY
      NEW Metal1 ( 19200 40740 ) Via1_XY ;
    - clk ( PIN clk ) ( delay_0 A ) ( early CLK ) + USE SIGNAL
      + ROUTED Metal3 ( 480 29400 ) ( * 29820 )
      NEW Metal3 ( 480 29400 ) ( 26880 * )
      NEW Metal2 ( 26880 20580 ) ( * 29400 )
      NEW Metal2 ( 26880 29400 ) Via2_YX
      NEW Metal1 ( 26880 20580 ) Via1_XY
      NEW Metal2 ( 10560 28140 ) ( * 29400 )
      NEW Metal2 ( 10560 29400 ) Via2_YX
      NEW Metal1 ( 10560 28140 ) Via1_XY ;
    - d ( PIN d ) ( late D ) + USE SIGNAL
      + ROUTED Metal3 ( 480 36540 ) ( * 36960 )
      NEW Metal3 ( 480 36960 ) ( 10560 * )
      NEW Metal2 ( 10560 36960 ) ( * 42840 )
      NEW Metal2 ( 10560 36960 ) Via2_YX
      NEW Metal1 ( 10560 42840 ) Via1_YY ;
    - q ( PIN q ) ( late Q ) + USE SIGNAL
      + ROUTED Metal2 ( 22560 44520 ) ( * 59640 )
      NEW Metal1 ( 22560 44520 ) Via1_XY ;
    - rst_n ( PIN rst_n ) ( late RESET_B ) + USE SIGNAL
      + ROUTED Metal3 ( 480 37380 ) ( * 38640 )
      NEW Metal3 ( 480 38640 ) ( 12480 * )
      NEW Metal2 ( 12480 38640 ) ( * 43260 )
      NEW Metal2 ( 12480 38640 ) Via2_YX
      NEW Metal1 ( 12480 43260 ) Via1_XY ;
END NETS
END DESIGN
