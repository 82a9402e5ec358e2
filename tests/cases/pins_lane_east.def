VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 150012 ) ;
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 4092 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 5052 0 ) N ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -500 -12 ) ( 0 12 )
        + PLACED ( 100008 40320 ) N ;
    - pkt_valid[0] + NET pkt_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -500 -12 ) ( 0 12 )
        + PLACED ( 100008 20160 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 12012 0 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 14028 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 20028 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - lane_valid[0] ( PIN lane_valid[0] ) + USE SIGNAL ;
    - pkt_valid[0] ( PIN pkt_valid[0] ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
    - apb_pclk ( PIN apb_pclk ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
