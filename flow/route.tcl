# ============================================================================
# route.tcl  Detailed route and fill of a routed-database edit
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_release.odb 6_1_release.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/post_route.tcl

set block [ord::get_db_block]
set retry_file $::env(RESULTS_DIR)/6_1_release.retry
file delete $retry_file

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router can stop on a pin that it finds no access to between the old
# wires of an untouched net (DRT-1231). The signal nets on that pin's cell
# then lose their wires too, keeping their guides, the database is written
# back, and make routes it again in a new session. A second route in this
# session kept the aborted route's markers, counted them in every pass and
# wrote them to the report while the database held none (run r15).
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ROUTE_DRC_REPORT) -verbose 1} message]
set text [utl::teeStringEnd]

if {$failed} {
  if {$message ne "DRT-1231"} {
    error $message
  }
  set nets [dict create]
  set clock_nets [dict create]
  foreach line [lsearch -all -inline [split $text \n] "*DRT-1231*"] {
    foreach word [regexp -all -inline {[^ \t'"]+} $line] {
      if {![regexp {^(.+)/([^/]+)$} $word -> name pin] || [set inst [$block findInst $name]] eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        # Clock nets keep their wires, so that the trimmed tree stays as
        # measured, unless the blocked pin is on the clock net itself.
        if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin} {
          continue
        }
        if {[$net getSigType] eq "CLOCK"} {
          dict set clock_nets [$net getName] 1
        }
        dict set nets [$net getName] 1
      }
    }
  }
  if {[dict size $nets] == 0} {
    error "route: no cell named in the DRT-1231 lines"
  }
  if {[dict size $clock_nets]} {
    utl::warn FLW 829 "Route: clock nets routed again: [dict keys $clock_nets]"
  }
  utl::warn FLW 827 "Route: stopped on DRT-1231; [::davos::routed::unwire [dict keys $nets]] more wires taken out: [dict keys $nets]"
  orfs_write_db $::env(RESULTS_DIR)/6_1_release.odb
  set stream [open $retry_file w]
  puts $stream [dict keys $nets]
  close $stream
  exit
}

set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  error "route: $markers router violations left after the last pass"
}
utl::info FLW 828 "Route: no router violation left."

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
