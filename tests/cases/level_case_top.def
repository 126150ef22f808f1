VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN level_case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 5400 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 5670 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 5940 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 6210 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 6480 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 6750 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 7020 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 7290 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 7560 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 7830 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 8100 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 8370 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 8640 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 8910 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 9180 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 9450 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 9720 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 9990 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 10260 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 10530 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_lane0 level_case_lane + PLACED ( 0 0 ) N ;
- u_lane1 level_case_lane + PLACED ( 5400 0 ) N ;
- top_cell_0 INVx1_ASAP7_75t_R + PLACED ( 540 5400 ) N ;
- top_cell_1 INVx1_ASAP7_75t_R + PLACED ( 756 5400 ) N ;
- top_cell_2 INVx1_ASAP7_75t_R + PLACED ( 972 5400 ) N ;
- top_cell_3 INVx1_ASAP7_75t_R + PLACED ( 1188 5400 ) N ;
END COMPONENTS
END DESIGN
