# ============================================================================
# clock_untreed.def  Two flops on the clock ports without a tree
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN davos_ssd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107100 160650 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1983 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 160380 N DO 1983 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_ingress.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 50000 0 ) FS ;
- u_epoch_timer.toggle SDFHx1_ASAP7_75t_L + PLACED ( 60000 0 ) FS ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 53556 36 ) N ;
- ts_clk + NET ts_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 58020 36 ) N ;
END PINS
NETS 2 ;
- core_clk ( PIN core_clk ) ( u_ingress.valid_q CLK ) ;
- ts_clk ( PIN ts_clk ) ( u_epoch_timer.toggle CLK ) ;
END NETS
END DESIGN
