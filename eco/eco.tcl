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
set banned [dict create]
set stream [open $::env(KIT_BANNED)]
foreach line [split [read $stream] \n] {
  if {[regexp {^([A-Za-z0-9_]+)\s+(\S+)$} $line -> name class]} {
    dict set banned $name $class
  }
}
close $stream
if {[dict size $banned] == 0} {
  error "eco: no banned cell read from $::env(KIT_BANNED)"
}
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
# The frozen wires extracted with the updated rules. One set of rules serves
# both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_updated.spef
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
# The whole block is routed again on its guides. In the closure of the
# frozen database (run r10) routing only the touched nets and their
# neighbours left 1209 router violations against the kept wires.
set changed [::davos::routed::changed_nets $before]
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend signal_nets [$net getName]
  }
}
utl::info FLW 826 "ECO: [llength $changed] nets changed, [::davos::routed::unwire $signal_nets] signal wires taken out."
global_route -end_incremental -allow_congestion
::davos::routed::route $::env(REPORTS_DIR)/6_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set left {}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "eco: banned cells left: [lrange $left 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
