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
# Global routing sees the routed wires as blockages, so its congestion
# figure is not the router's, and only the changed nets take its guides.
# Setup is repaired by sizing and flavour swaps alone: a new buffer makes
# the resizer build the net from its global route, which stopped with
# RSZ-0074 on a net of the routed database (run r10a).
set before [::davos::routed::snapshot]
# The cell-use plan holds here as in the flow's own repairs, which apply it
# at each stage; without it the hold repair took fractional delay cells
# (run r10). Slew is repaired with the flow's margin, since a 2% margin
# left a 308 ps net against the 320 ps limit (run r10).
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 2
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap" -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
::davos::routed::legalize $before

# ----------------------------------------------------------------------------
# Incremental route and fill
# ----------------------------------------------------------------------------
# Nets on new, moved or resized cells lose their wires and get new guides.
# Every other net keeps its wires.
set changed [::davos::routed::changed_nets $before]
set neighbours [::davos::routed::neighbour_nets $before 0.5]
utl::info FLW 826 "Closure: [::davos::routed::unwire $changed] wires taken out, [::davos::routed::unwire $neighbours] of [llength $neighbours] neighbour nets."
global_route -end_incremental -allow_congestion
::davos::routed::route $::env(REPORTS_DIR)/6_closure_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
