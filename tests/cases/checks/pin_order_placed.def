# ============================================================================
# pin_order_placed.def  Six block pins where the pin order file puts them
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN davos_ssd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114372 169560 ) ;
PINS 6 ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 161196 ) N ;
- desc_src[3] + NET desc_src[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 159084 ) N ;
- desc_src[4] + NET desc_src[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 158556 ) N ;
- verdict_valid + NET verdict_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 114276 49980 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 84348 169464 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 57180 96 ) N ;
END PINS
NETS 6 ;
- desc_valid ( PIN desc_valid ) ;
- desc_src[3] ( PIN desc_src[3] ) ;
- desc_src[4] ( PIN desc_src[4] ) ;
- verdict_valid ( PIN verdict_valid ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
- core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
