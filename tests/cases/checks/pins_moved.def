# ============================================================================
# pins_moved.def  Pins with desc_valid on the east edge
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN davos_ssd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107100 160650 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1983 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 160380 N DO 1983 BY 1 STEP 54 0 ;
PINS 6 ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 107064 120000 ) N ;
- desc_ready + NET desc_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 36 120048 ) N ;
- verdict_valid + NET verdict_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 107064 20016 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 90012 160614 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 53556 36 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 60012 36 ) N ;
END PINS
NETS 6 ;
- desc_valid ( PIN desc_valid ) ;
- desc_ready ( PIN desc_ready ) ;
- verdict_valid ( PIN verdict_valid ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
- core_clk ( PIN core_clk ) ;
- scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
