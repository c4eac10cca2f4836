# ============================================================================
# banned_flop.def  Four cells, one SLVT flop and one fractional drive
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN davos_ssd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107100 160650 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1983 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_promote.min_q DFFHQNx1_ASAP7_75t_SL + PLACED ( 10000 0 ) FS ;
- u_promote.compare NAND2xp33_ASAP7_75t_L + PLACED ( 12000 0 ) FS ;
- u_promote.select INVx2_ASAP7_75t_L + PLACED ( 14000 0 ) FS ;
- u_promote.drive ICGx2p67DC_ASAP7_75t_L + PLACED ( 16000 0 ) FS ;
END COMPONENTS
END DESIGN
