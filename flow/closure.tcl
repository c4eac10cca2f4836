# ============================================================================
# closure.tcl  Post-route closure: clock trim, repair, incremental route
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/post_route.tcl
source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# One set of extraction rules serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------
unset_timing_derate
::davos::clock::report ts_clk
::davos::routed::trim_clock core_clk $::env(CLOSURE_CLOCK_LATEST) $::env(CLOSURE_CLOCK_MEAN_FLOOR)

# The port budgets count from the mean arrival, which the trim moved.
set ::clock_tree_built 1
source $::env(DAVOS_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set before [::davos::routed::snapshot]
::davos::routed::repair "sizeup,swap"
::davos::routed::legalize $before

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------
::davos::routed::release $before 0.5 Closure

orfs_write_db $::env(RESULTS_DIR)/6_1_release.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_release.sdc
