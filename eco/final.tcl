# ============================================================================
# final.tcl  Kit-update ECO, last step: repair on the ECO's own routed wires
# ============================================================================
# eco.tcl repairs on the frozen wires, then routes what it touched, and the
# new wires move timing and slew (a 312.3 ps slew against the 320 ps limit
# in run r15, with the repair held to the flow's 10% margin; on the r10
# frozen database, routed whole, the watch-table write data went from
# +9.1 ps in the flow to -22.7 ps at SS in sign-off, run r12). This step
# times the routed ECO database on its own extraction (the updated rules,
# written by the first pass's final report), repairs slew, setup by flavour
# swaps, sizing and pin swaps, and hold, and routes only the nets that it
# touched and their neighbours'.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/post_route.tcl
source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
# The route of eco.tcl rewired the clock nets too, so the window is
# measured again and trimmed if it was left.
unset_timing_derate
::davos::clock::report ts_clk
::davos::routed::trim_clock core_clk $::env(ECO_CLOCK_LATEST) $::env(ECO_CLOCK_MEAN_FLOOR)
set ::clock_tree_built 1
source $::env(DAVOS_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Flavour swaps first, then sizing and pin swaps.
set before [::davos::routed::snapshot]
::davos::routed::repair "vt_swap,sizeup,swap"
::davos::routed::legalize $before

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------
::davos::routed::release $before 0.5 "ECO final"

# No banned cell can enter here: the updated kit has no Liberty for one,
# so the repair cannot pick it. The own check checks/banned_cells.py and
# sign-off's platform check judge the result, as for the ECO database.
orfs_write_db $::env(RESULTS_DIR)/6_1_release.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_release.sdc
