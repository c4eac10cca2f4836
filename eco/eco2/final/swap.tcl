# ============================================================================
# swap.tcl  ECO 2 last setup repair by threshold swaps
# ============================================================================
# The second route of ECO 2 reroutes clock and neighbour nets after its
# repair, and can leave a few picoseconds of setup to find (run r17a). This
# step swaps cells on the failing paths to the SLVT flavour of the same
# cell. The R, L and SL flavours of a cell share every pin and metal shape
# and differ only in the threshold implant, so every wire stays valid and no
# route is needed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The route's final report extraction; a flavour swap moves no wire.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(DAVOS_SDC)

# ----------------------------------------------------------------------------
# Cells that may not be used
# ----------------------------------------------------------------------------
source $::env(ECO_DIR)/banned.tcl
set banned [::davos::eco::banned_cells $::env(KIT_BANNED)]

proc usable {master_name} {
  if {[dict exists $::banned $master_name]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return [expr {[$::db findMaster $master_name] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# Margin in ps. Each pass takes the worst path under the margin and swaps
# every data cell on it that is not SLVT yet, from the endpoint back to the
# launching register. Registers, clock gates and clock cells stay.
set margin [expr {[info exists ::env(SWAP_MARGIN_PS)] ? $::env(SWAP_MARGIN_PS) : 5.0}]
set swapped {}
for {set pass 0} {$pass < 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
    -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach pin [[[lindex $paths 0] path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isSequential] || [string match ICG* $cell]} {
      if {![$pin is_driver]} {
        continue
      }
      break
    }
    if {![$pin is_driver] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem]} {
      continue
    }
    if {![usable ${stem}SL]} {
      continue
    }
    replace_cell [get_full_name [$pin instance]] ${stem}SL
    lappend swapped "[$inst getName] $cell -> ${stem}SL"
    incr changed
  }
  if {$changed == 0} {
    break
  }
}

foreach item $swapped {
  utl::info FLW 850 "ECO 2 swap: $item"
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 851 [format "ECO 2 swap: %d cells swapped, setup %.1f ps, hold %.1f ps" [llength $swapped] $setup $hold]
if {$setup < 0 || $hold < 0} {
  error [format "eco2 swap: setup %.1f ps, hold %.1f ps left" $setup $hold]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
