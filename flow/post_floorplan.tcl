# ============================================================================
# post_floorplan.tcl  Scan flop swap at the end of the floorplan
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl

if {[file exists $::davos::scan_file]} {
  source $::davos::scan_file
  scan_swap

  # The swap replaces every flop, and an exception loses the pins it named
  # there: a set_max_delay -to a synchronizer becomes one from its clock to
  # everything. The exceptions, which all start at clocks or ports, are
  # dropped and the constraints read again on the new flops.
  unset_path_exceptions -from [all_clocks]
  unset_path_exceptions -from [all_inputs]
  source $::env(DAVOS_SDC)
} else {
  utl::warn FLW 9101 "davos: $::davos::scan_file does not exist; the flops stay without scan"
}
