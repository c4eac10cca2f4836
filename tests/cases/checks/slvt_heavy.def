# ============================================================================
# slvt_heavy.def  Four cells, two of them SLVT
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN davos_ssd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107100 160650 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1983 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 160380 N DO 1983 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_promote.min_q SDFHx1_ASAP7_75t_L + PLACED ( 10000 0 ) FS ;
- u_promote.compare NAND2x1_ASAP7_75t_SL + PLACED ( 12000 0 ) FS ;
- u_promote.select INVx2_ASAP7_75t_SL + PLACED ( 14000 0 ) FS ;
- u_promote.drive BUFx2_ASAP7_75t_R + PLACED ( 16000 0 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) FS ;
END COMPONENTS
END DESIGN
