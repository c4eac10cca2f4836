# ============================================================================
# post_cts.tcl  Clock balance, constraints against the tree, timing repair
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# Arrivals are balanced at SS without derates, as the insertion cap is
# measured. Reading the constraints below sets the derates again.
unset_timing_derate
::davos::clock::report core_clk

::davos::clock::attach_macro_pins core_clk BUFx24_ASAP7_75t_L
::davos::clock::reattach_stray_sinks core_clk 60
::davos::clock::strip_delay_buffers core_clk

# These edits bypass the resizer, whose parasitics must be estimated again
# before it inserts a buffer (EST-0104).
estimate_parasitics -placement
::davos::clock::lift_late_gates core_clk $::env(CLOCK_GATE_LIFT_LIMIT)
::davos::clock::report core_clk

# Pad cells with their delay in ps before a clock-tree input at SS
set pads {
  35   BUFx4_ASAP7_75t_R
  31   BUFx2_ASAP7_75t_R
  26   BUFx3_ASAP7_75t_R
  23   BUFx2_ASAP7_75t_L
  19.5 BUFx3_ASAP7_75t_L
  18   BUFx4f_ASAP7_75t_L
  16   BUFx6f_ASAP7_75t_L
}
::davos::clock::balance core_clk $::env(CLOCK_LATENCY_CEILING) $pads
detailed_placement
estimate_parasitics -placement

# A second pass settles the branches that legalization moved
::davos::clock::balance core_clk $::env(CLOCK_LATENCY_CEILING) $pads
detailed_placement
estimate_parasitics -placement
::davos::clock::report core_clk
::davos::clock::report ts_clk

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which
# exists only now, so the constraints are read again before any repair.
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

# Insertion after the repair, which the routed tree is compared with
unset_timing_derate
::davos::clock::report core_clk
::davos::clock::report ts_clk
source $::env(DAVOS_SDC)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
