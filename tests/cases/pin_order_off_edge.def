VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
PINS 4 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3948 120 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4188 21558 ) N ;
    - stray + NET stray + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10800 10800 ) N ;
    - unplaced + NET unplaced + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - data_in ( PIN data_in ) + USE SIGNAL ;
    - data_out ( PIN data_out ) + USE SIGNAL ;
    - stray ( PIN stray ) + USE SIGNAL ;
    - unplaced ( PIN unplaced ) + USE SIGNAL ;
END NETS
END DESIGN
