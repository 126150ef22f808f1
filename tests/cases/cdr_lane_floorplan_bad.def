VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdr_lane ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 6048 2700 ) ;

ROW ROW_0 asap7sc7p5t 540 1080 FS DO 92 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 N DO 92 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- capture_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
- capture_1 SDFHx1_ASAP7_75t_R + PLACED ( 1728 1080 ) FS ;
- capture_2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
- capture_3 SDFHx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
- capture_4 SDFHx1_ASAP7_75t_R + PLACED ( 2052 1350 ) N ;
- capture_5 SDFHx1_ASAP7_75t_R + PLACED ( 3564 1350 ) N ;
- status_0 BUFx2_ASAP7_75t_R + PLACED ( 4752 1080 ) FS ;
END COMPONENTS

PINS 4 ;
- afe_data[1] + NET afe_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 1020 0 ) N ;
- afe_data[0] + NET afe_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 2028 0 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 3036 0 ) N ;
- lane_status[0] + NET lane_status[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -240 ) ( 16 0 ) + PLACED ( 4048 2700 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 540 2000 ) ( 5508 2000 ) ;
END SPECIALNETS

NETS 4 ;
- afe_data[0] ( PIN afe_data[0] ) ( capture_0 D ) + USE SIGNAL ;
- afe_data[1] ( PIN afe_data[1] ) ( capture_1 D ) + USE SIGNAL ;
- reg_req ( PIN reg_req ) ( capture_2 D ) + USE SIGNAL ;
- lane_status[0] ( PIN lane_status[0] ) ( status_0 Y ) + USE SIGNAL ;
END NETS

END DESIGN
