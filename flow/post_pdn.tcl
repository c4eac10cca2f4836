# ============================================================================
# post_pdn.tcl  Supply connectivity of the finished grid
# ============================================================================
# Every strap, rail, tap and macro pin must reach the M9 supply pins. Cells
# that are not yet placed for good (the tie cells of the floorplan) are left
# to the later checks.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
