VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 2 ;
- u_clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
- u_sram fakeram_256x64 + PLACED ( 1080 5000 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( u_clock_buffer A ) + USE CLOCK ;
- sram_clock ( u_clock_buffer Y ) ( u_sram clk ) + USE CLOCK ;
END NETS
END DESIGN
