# ============================================================================
# route_high.def  One signal net routed on M8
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
- u_ring_node.out_buffer BUFx2_ASAP7_75t_L + PLACED ( 10000 0 ) FS ;
- u_ring_node.far_buffer BUFx2_ASAP7_75t_L + PLACED ( 90000 0 ) FS ;
END COMPONENTS
NETS 1 ;
- ring_far ( u_ring_node.out_buffer Y ) ( u_ring_node.far_buffer A )
  + ROUTED M8 ( 10116 8116 ) ( 90116 * ) ;
END NETS
END DESIGN
