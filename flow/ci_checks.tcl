# ============================================================================
# ci_checks.tcl  Constraints, macros and supplies of the placed database
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(FLOW_DIR)/parasitics.tcl

set failures {}
proc ::davos::fail {what} {
  upvar failures failures
  lappend failures $what
  puts "ci-place: FAIL $what"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while the constraints are read is a name that matched
# nothing or a command that did not apply. They are read as sign-off reads
# them, with scan_en held at 0.
unset -nocomplain ::env(DAVOS_FLOW)
utl::teeStringBegin
read_sdc $::env(DAVOS_SDC)
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING} $sdc_log]
if {$warnings} {
  ::davos::fail "$warnings warnings while reading $::env(DAVOS_SDC)"
}

estimate_parasitics -placement
if {![check_setup -verbose]} {
  ::davos::fail "check_setup: unconstrained endpoints, unclocked registers, missing delays or loops"
}
report_checks -unconstrained -path_delay max -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    ::davos::fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    ::davos::fail "macro $name is [$inst getOrient], not R0"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ::davos::fail "macro $name lies outside the core"
  }
  if {[$box yMin] % [::davos::dbu 0.048]} {
    ::davos::fail "macro $name is off the 48 nm grid of the M4 tracks"
  }
  if {[$box xMin] % [::davos::dbu 0.001]} {
    ::davos::fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      ::davos::fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci-place: [llength $boxes] macros checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Cells are placed only globally, so the grid is checked with its fixed cells
# (macros and taps); every other cell must be on the supply nets.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "ci-place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$open} {
  ::davos::fail "$open supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    ::davos::fail "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "ci-place: [llength $failures] checks failed"
  exit 1
}
puts "ci-place: all checks passed"
