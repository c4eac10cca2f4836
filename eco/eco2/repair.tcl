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
source $::env(ECO_DIR)/eco2/figures.tcl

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
# Margins as in eco2.tcl, from the figures of the start that it wrote.
# ::davos::routed::repair reads them from the environment.
set start [dict create]
set stream [open [file join [file dirname $::env(RESULTS_DIR)] eco2_first 6_0_eco2_start.txt]]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "figure"} {
    dict set start [lindex $line 1] [lindex $line 2]
  }
}
close $stream
set margins [::davos::eco2::margins $start]
set ::env(SETUP_SLACK_MARGIN) [dict get $margins setup]
set ::env(HOLD_SLACK_MARGIN) [dict get $margins hold]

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
