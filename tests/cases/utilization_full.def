VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN full ;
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
COMPONENTS 30 ;
    - fill_buffer_0 sg13g2_buf_16 + PLACED ( 10080 11340 ) N ;
    - fill_buffer_1 sg13g2_buf_16 + PLACED ( 22560 11340 ) N ;
    - fill_buffer_2 sg13g2_buf_16 + PLACED ( 35040 11340 ) N ;
    - fill_buffer_3 sg13g2_buf_16 + PLACED ( 10080 15120 ) FS ;
    - fill_buffer_4 sg13g2_buf_16 + PLACED ( 22560 15120 ) FS ;
    - fill_buffer_5 sg13g2_buf_16 + PLACED ( 35040 15120 ) FS ;
    - fill_buffer_6 sg13g2_buf_16 + PLACED ( 10080 18900 ) N ;
    - fill_buffer_7 sg13g2_buf_16 + PLACED ( 22560 18900 ) N ;
    - fill_buffer_8 sg13g2_buf_16 + PLACED ( 35040 18900 ) N ;
    - fill_buffer_9 sg13g2_buf_16 + PLACED ( 10080 22680 ) FS ;
    - fill_buffer_10 sg13g2_buf_16 + PLACED ( 22560 22680 ) FS ;
    - fill_buffer_11 sg13g2_buf_16 + PLACED ( 35040 22680 ) FS ;
    - fill_buffer_12 sg13g2_buf_16 + PLACED ( 10080 26460 ) N ;
    - fill_buffer_13 sg13g2_buf_16 + PLACED ( 22560 26460 ) N ;
    - fill_buffer_14 sg13g2_buf_16 + PLACED ( 35040 26460 ) N ;
    - fill_buffer_15 sg13g2_buf_16 + PLACED ( 10080 30240 ) FS ;
    - fill_buffer_16 sg13g2_buf_16 + PLACED ( 22560 30240 ) FS ;
    - fill_buffer_17 sg13g2_buf_16 + PLACED ( 35040 30240 ) FS ;
    - fill_buffer_18 sg13g2_buf_16 + PLACED ( 10080 34020 ) N ;
    - fill_buffer_19 sg13g2_buf_16 + PLACED ( 22560 34020 ) N ;
    - fill_buffer_20 sg13g2_buf_16 + PLACED ( 35040 34020 ) N ;
    - fill_buffer_21 sg13g2_buf_16 + PLACED ( 10080 37800 ) FS ;
    - fill_buffer_22 sg13g2_buf_16 + PLACED ( 22560 37800 ) FS ;
    - fill_buffer_23 sg13g2_buf_16 + PLACED ( 35040 37800 ) FS ;
    - fill_buffer_24 sg13g2_buf_16 + PLACED ( 10080 41580 ) N ;
    - fill_buffer_25 sg13g2_buf_16 + PLACED ( 22560 41580 ) N ;
    - fill_buffer_26 sg13g2_buf_16 + PLACED ( 35040 41580 ) N ;
    - fill_buffer_27 sg13g2_buf_16 + PLACED ( 10080 45360 ) FS ;
    - fill_buffer_28 sg13g2_buf_16 + PLACED ( 22560 45360 ) FS ;
    - fill_buffer_29 sg13g2_buf_16 + PLACED ( 35040 45360 ) FS ;
END COMPONENTS
END DESIGN
