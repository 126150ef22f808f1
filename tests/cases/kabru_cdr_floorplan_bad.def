VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kabru_cdr ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 193536 100440 ) ;

ROW ROW_0 asap7sc7p5t 0 60480 FS DO 3584 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 60750 N DO 3584 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- u_lane1 cdr_lane + FIXED ( 96768 0 ) N ;
- u_lane0 cdr_lane + FIXED ( 0 2160 ) N ;
- gen_hist\[0\].u_engine.u_ram.u_sram fakeram_256x64 + FIXED ( 120000 62000 ) N ;
- gen_hist\[0\].u_engine.ram_addr_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 60480 ) FS ;
- gen_hist\[0\].u_engine.ram_addr_1 SDFHx1_ASAP7_75t_R + PLACED ( 119000 60750 ) N ;
- gen_hist\[0\].u_engine.ram_addr_2 SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
- u_frame.strobe_0 BUFx2_ASAP7_75t_R + PLACED ( 2000 60480 ) FS ;
END COMPONENTS

PINS 4 ;
- afe0_data[0] + NET afe0_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 48384 100200 ) N ;
- afe1_data[0] + NET afe1_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 160000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 90012 100200 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M9 ( -40 -240 ) ( 40 0 ) + PLACED ( 92000 100440 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 0 80000 ) ( 193536 80000 ) ;
END SPECIALNETS

NETS 6 ;
- afe0_data[0] ( PIN afe0_data[0] ) ( u_lane0 afe_data[0] ) + USE SIGNAL ;
- afe1_data[0] ( PIN afe1_data[0] ) ( u_lane1 afe_data[0] ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( gen_hist\[0\].u_engine.ram_addr_1 SI ) + USE SIGNAL ;
- chain_0 ( gen_hist\[0\].u_engine.ram_addr_1 QN ) ( u_lane0 scan_in ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_lane1 scan_out ) + USE SIGNAL ;
- tied_2 ( gen_hist\[0\].u_engine.ram_addr_2 D ) ( gen_hist\[0\].u_engine.ram_addr_2 SI ) + USE SIGNAL ;
END NETS

END DESIGN
