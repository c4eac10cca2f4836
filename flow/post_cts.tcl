# ============================================================================
# post_cts.tcl  Constraints against the built tree, then timing repair
# ============================================================================
# The port budgets count from the mean arrival at the registers, which
# exists only now, so the constraints are read again before any repair.
source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
source $::env(DAVOS_SDC)
estimate_parasitics -placement

repair_timing_helper -setup

# With scan_en free, every chain hop between two gated branches of the tree
# is a hold path, and the tree's skew makes thousands of them fail. They need
# more buffers than the resizer's default limit of 20% of the cells.
repair_timing_helper -hold -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
