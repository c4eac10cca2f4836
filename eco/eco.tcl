# ============================================================================
# eco.tcl  Kit-update ECO on the frozen routed database
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_replaced.odb 6_0_routed.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/post_route.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# The banned cells were replaced by eco/replace.tcl. The replaced cells
# count as new, so that legalization may move them and their nets are
# routed again.
source $::env(ECO_DIR)/banned.tcl
set banned [::davos::eco::banned_cells $::env(KIT_BANNED)]
set before [::davos::routed::snapshot]
set stream [open $::env(RESULTS_DIR)/6_0_replaced.txt]
set replaced [lsearch -all -inline -not [split [read $stream] \n] ""]
close $stream
foreach name $replaced {
  dict unset before $name
}
utl::info FLW 832 "ECO: [llength $replaced] replaced cells read."

# ----------------------------------------------------------------------------
# Updated parasitics
# ----------------------------------------------------------------------------
# The frozen wires extracted with the updated rules by replace.tcl, in its
# own session, so that the wires kept here are the frozen database's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_updated.spef
}

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------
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
::davos::routed::repair "sizeup,swap"
::davos::routed::legalize $before

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------
# Only the touched nets and their neighbours' are routed again, as in the
# closure. Routing the whole block on its guides cost 32 ps of setup on the
# r10 frozen database (run r12).
::davos::routed::release $before 0.5 ECO

set left {}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "eco: banned cells left: [lrange $left 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_release.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_release.sdc
