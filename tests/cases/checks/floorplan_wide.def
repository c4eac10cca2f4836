# ============================================================================
# floorplan_wide.def  Core wider than it is tall
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN davos_ssd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160650 107100 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 2975 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 106830 N DO 2975 BY 1 STEP 54 0 ;
END DESIGN
