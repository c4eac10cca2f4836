# ============================================================================
# floorplan.tcl  Core outline from the synthesized area
# ============================================================================
# Runs before ORFS initializes the floorplan, which then takes the die and
# core areas set here.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/region_sizing.tcl

set ::env(DIE_AREA)  [dict get $::davos::plan die]
set ::env(CORE_AREA) [dict get $::davos::plan core]
