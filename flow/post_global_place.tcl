# ============================================================================
# post_global_place.tcl  Scan chains stitched by placement
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl

if {[file exists $::davos::scan_file]} {
  source $::davos::scan_file
  scan_stitch
} else {
  utl::warn FLW 9102 "davos: $::davos::scan_file does not exist; no scan chains are stitched"
}

# Port buffers, scan outputs and lockup latches came after the grid.
global_connect
