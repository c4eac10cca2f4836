# ============================================================================
# macro_turned.def  Floorplan with one watch tag macro mirrored
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN davos_ssd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107100 160650 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1983 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 160380 N DO 1983 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u_filter_0.u_sram.u_macro fakeregfile_128x64 + FIXED ( 38000 2000 ) N ;
- u_filter_1.u_sram.u_macro fakeregfile_128x64 + FIXED ( 38000 41000 ) N ;
- u_filter_2.u_sram.u_macro fakeregfile_128x64 + FIXED ( 38000 80000 ) N ;
- u_filter_3.u_sram.u_macro fakeregfile_128x64 + FIXED ( 38000 119000 ) N ;
- u_sketch_0.u_sram.u_macro fakeregfile_128x64 + FIXED ( 68000 2000 ) N ;
- u_sketch_1.u_sram.u_macro fakeregfile_128x64 + FIXED ( 68000 41000 ) N ;
- u_sketch_2.u_sram.u_macro fakeregfile_128x64 + FIXED ( 68000 80000 ) N ;
- u_sketch_3.u_sram.u_macro fakeregfile_128x64 + FIXED ( 68000 119000 ) N ;
- u_report_fifo.u_sram.u_macro fakeregfile_64x64 + FIXED ( 98722 130000 ) N ;
- u_watch_table.u_tag_hi.u_macro fakeregfile_64x64 + FIXED ( 98722 99000 ) FN ;
- u_watch_table.u_tag_lo.u_macro fakeregfile_64x64 + FIXED ( 98722 68000 ) N ;
- u_watch_table.u_state.u_macro fakeregfile_64x64 + FIXED ( 98722 37000 ) N ;
END COMPONENTS
END DESIGN
