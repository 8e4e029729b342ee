VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47880 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51660 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55440 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59220 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 63000 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 66780 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 70560 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 74340 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 78120 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 81900 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 85680 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 89460 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 93240 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 97020 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 100800 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 104580 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 108360 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 112140 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 115920 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 119700 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 123480 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 127260 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 131040 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 134820 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 138600 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 142380 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 146160 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 149940 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 153720 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 157500 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 161280 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 165060 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 168840 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 172620 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 176400 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 180180 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 183960 N DO 375 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - g_bank\[0\].u_bank.pipe_0 sg13g2_buf_16 + PLACED ( 20160 20160 ) N ;
    - g_bank\[0\].u_bank.pipe_1 sg13g2_buf_16 + PLACED ( 32640 20160 ) N ;
    - g_bank\[0\].u_bank.pipe_2 sg13g2_buf_16 + PLACED ( 45120 20160 ) N ;
    - g_bank\[0\].u_bank.pipe_3 sg13g2_buf_16 + PLACED ( 57600 20160 ) N ;
    - g_bank\[0\].u_bank.pipe_4 sg13g2_buf_16 + PLACED ( 20160 23940 ) FS ;
    - g_bank\[0\].u_bank.pipe_5 sg13g2_buf_16 + PLACED ( 32640 23940 ) FS ;
    - g_bank\[0\].u_bank.pipe_6 sg13g2_buf_16 + PLACED ( 45120 23940 ) FS ;
    - g_bank\[0\].u_bank.pipe_7 sg13g2_buf_16 + PLACED ( 57600 23940 ) FS ;
    - g_bank\[0\].u_bank.pipe_8 sg13g2_buf_16 + PLACED ( 20160 27720 ) N ;
    - g_bank\[0\].u_bank.pipe_9 sg13g2_buf_16 + PLACED ( 32640 27720 ) N ;
    - g_bank\[0\].u_bank.pipe_10 sg13g2_buf_16 + PLACED ( 45120 27720 ) N ;
    - g_bank\[0\].u_bank.pipe_11 sg13g2_buf_16 + PLACED ( 57600 27720 ) N ;
    - g_bank\[0\].u_bank.pipe_12 sg13g2_buf_16 + PLACED ( 20160 31500 ) FS ;
    - g_bank\[0\].u_bank.pipe_13 sg13g2_buf_16 + PLACED ( 32640 31500 ) FS ;
    - g_bank\[0\].u_bank.pipe_14 sg13g2_buf_16 + PLACED ( 45120 31500 ) FS ;
    - g_bank\[0\].u_bank.pipe_15 sg13g2_buf_16 + PLACED ( 57600 31500 ) FS ;
    - g_bank\[0\].u_bank.pipe_16 sg13g2_buf_16 + PLACED ( 20160 35280 ) N ;
    - g_bank\[0\].u_bank.pipe_17 sg13g2_buf_16 + PLACED ( 32640 35280 ) N ;
    - g_bank\[0\].u_bank.pipe_18 sg13g2_buf_16 + PLACED ( 45120 35280 ) N ;
    - g_bank\[0\].u_bank.pipe_19 sg13g2_buf_16 + PLACED ( 57600 35280 ) N ;
    - spare_bank0_inv0 sg13g2_inv_1 + PLACED ( 150240 151200 ) N ;
END COMPONENTS
END DESIGN
