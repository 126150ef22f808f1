VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN level_case_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- cell_0 INVx1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
- cell_1 INVx1_ASAP7_75t_SL + PLACED ( 756 540 ) N ;
- cell_2 INVx1_ASAP7_75t_SL + PLACED ( 972 540 ) N ;
- cell_3 INVx1_ASAP7_75t_SL + PLACED ( 1188 540 ) N ;
- cell_4 INVx1_ASAP7_75t_SL + PLACED ( 1404 540 ) N ;
- cell_5 INVx1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
- cell_6 INVx1_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
- cell_7 INVx1_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
- cell_8 INVx1_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
- cell_9 INVx1_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
END COMPONENTS
END DESIGN
