# ============================================================================
# setup.tcl  Shared names and unit conversion of the flow hooks
# ============================================================================
# ORFS sources each hook inside a procedure, so shared state lives in the
# davos namespace.
namespace eval ::davos {
  variable plan_file  $::env(RESULTS_DIR)/floorplan_plan.tcl
  variable pin_file   $::env(RESULTS_DIR)/pin_order.csv
  variable units_file $::env(RESULTS_DIR)/synth_units.tsv
  variable scan_file  $::env(FLOW_DIR)/scan.tcl
}

proc ::davos::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc ::davos::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Largest multiple of step not above value, in microns.
proc ::davos::snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc ::davos::load_plan {} {
  variable plan_file
  if {![file exists $plan_file]} {
    error "davos: floorplan plan $plan_file is missing; rerun the floorplan stage"
  }
  source $plan_file
}
