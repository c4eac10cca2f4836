# ============================================================================
# post_global_route.tcl  Clock insertion on global-route parasitics
# ============================================================================
# The insertion window is read here as well as after the tree and on the
# extraction, so that the records show what routing does to the tree.
# Arrivals are SS without derates, as the window is specified; the
# constraints are read again before the stage writes its database.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

unset_timing_derate
estimate_parasitics -global_routing
::davos::clock::report core_clk
::davos::clock::report ts_clk
set ::clock_tree_built 1
source $::env(DAVOS_SDC)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
