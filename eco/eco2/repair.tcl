# ============================================================================
# repair.tcl  ECO 2, second pass on its own routed wires
# ============================================================================
# The first pass repairs on the start's extraction and estimates for the new
# nets, and its route moves the touched nets and their neighbours. This pass
# times the routed result on its own extraction (the updated rules, written
# by the first pass's final report), repairs slew to the flow's margin, setup
# by flavour swaps, sizing and pin swaps, and hold, and routes only what it
# touched. Unlike the kit-update ECO's last step it leaves the clock tree
# alone, since the sign-off configuration holds ECO 2 to the start's tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/post_route.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
unset_timing_derate
set ::clock_tree_built 1
source $::env(DAVOS_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -corner slow -digits 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set before [::davos::routed::snapshot]
::davos::routed::repair "vt_swap,sizeup,swap"
::davos::routed::legalize $before
report_check_types -max_slew -corner slow -digits 1

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------
::davos::routed::release $before 0.5 "ECO 2 repair"

source $::env(ECO_DIR)/banned.tcl
set banned [::davos::eco::banned_cells $::env(KIT_BANNED)]
set left {}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "eco2: banned cells left: [lrange $left 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_release.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_release.sdc
