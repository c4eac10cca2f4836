# ============================================================================
# floorplan_sparse.def  Outline of the planned shape holding two cells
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
- u_ingress.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 10000 0 ) FS ;
- u_ingress.ready_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 0 ) FS ;
END COMPONENTS
END DESIGN
