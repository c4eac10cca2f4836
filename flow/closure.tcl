# ============================================================================
# closure.tcl  Post-route closure: clock trim, repair, incremental route
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FASTROUTE_TCL)

namespace eval ::davos::closure {}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# One set of extraction rules serves both corners. The final stage's
# extraction is read for every net that the ECO leaves alone.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

# ----------------------------------------------------------------------------
# Tree measurement
# ----------------------------------------------------------------------------
# Threshold-voltage neighbour of a cell, one step faster (+1) or slower (-1).
# The three flavours of a cell share one footprint and pin layout, so a swap
# needs no new wiring.
proc ::davos::closure::vt_step {master step} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $flavour] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex {R L SL} $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc ::davos::closure::aggregate {node} {
  variable arrival
  variable owner
  variable low
  variable high
  variable count
  variable total
  set low($node) 1e30
  set high($node) 0.0
  set count($node) 0
  set total($node) 0.0
  foreach pin $::davos::clock::sinks($node) {
    set name [get_full_name $pin]
    set value [get_property $pin arrival_max_rise]
    set arrival($name) $value
    set owner($name) $node
    set low($node) [expr {min($low($node), $value)}]
    set high($node) [expr {max($high($node), $value)}]
    incr count($node)
    set total($node) [expr {$total($node) + $value}]
  }
  foreach child $::davos::clock::children($node) {
    aggregate $child
    set low($node) [expr {min($low($node), $low($child))}]
    set high($node) [expr {max($high($node), $high($child))}]
    incr count($node) $count($child)
    set total($node) [expr {$total($node) + $total($child)}]
  }
}

proc ::davos::closure::measure {clock_port} {
  variable arrival
  variable owner
  array unset arrival
  array unset owner
  ::davos::clock::build_tree $clock_port
  aggregate ""
}

proc ::davos::closure::mean {} {
  variable count
  variable total
  return [expr {$total() / $count()}]
}

proc ::davos::closure::swap {node master} {
  set inst $::davos::clock::node_inst($node)
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  return $old
}


# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------
# The tree was balanced on estimated wires. On extracted ones its branches
# spread, so it is trimmed by threshold-voltage swaps alone, which leave the
# wiring as routed. Arrivals are SS without derates, as the insertion window
# is specified.
unset_timing_derate
set clock_port core_clk
set latest_ps $::env(CLOSURE_CLOCK_LATEST)
set mean_floor_ps $::env(CLOSURE_CLOCK_MEAN_FLOOR)
set branch_window_ps 10.0
::davos::clock::report $clock_port
::davos::clock::report ts_clk

# Late sinks: the highest node above the latest sink whose whole branch is
# late gets a faster flavour, else the lowest node that has one.
set tried [dict create]
set faster 0
for {set round 0} {$round < 400} {incr round} {
  ::davos::closure::measure $clock_port
  if {$::davos::closure::high() <= $latest_ps} {
    break
  }
  set late ""
  foreach {name value} [array get ::davos::closure::arrival] {
    if {$late eq "" || $value > $::davos::closure::arrival($late)} {
      set late $name
    }
  }
  set path {}
  for {set node $::davos::closure::owner($late)} {$node ne ""} {set node $::davos::clock::parent($node)} {
    lappend path $node
  }
  set pick ""
  foreach node [lreverse $path] {
    set master [[$::davos::clock::node_inst($node) getMaster] getName]
    if {![dict exists $tried $node] && [::davos::closure::vt_step $master 1] ne ""
        && $::davos::closure::low($node) >= $latest_ps - $branch_window_ps} {
      set pick $node
      break
    }
  }
  if {$pick eq ""} {
    foreach node $path {
      set master [[$::davos::clock::node_inst($node) getMaster] getName]
      if {![dict exists $tried $node] && [::davos::closure::vt_step $master 1] ne ""} {
        set pick $node
        break
      }
    }
  }
  if {$pick eq ""} {
    utl::warn FLW 820 "Clock trim: no faster flavour left above $late."
    break
  }
  set before $::davos::closure::high($pick)
  set master [[$::davos::clock::node_inst($pick) getMaster] getName]
  set old [::davos::closure::swap $pick [::davos::closure::vt_step $master 1]]
  ::davos::closure::measure $clock_port
  if {$::davos::closure::high($pick) >= $before} {
    ::davos::closure::swap $pick $old
    dict set tried $pick 1
  } else {
    incr faster
  }
}
utl::info FLW 821 "Clock trim: $faster cells swapped to a faster flavour."
::davos::clock::report $clock_port

# Early sinks: while the mean is under its floor, the largest branch with
# room under the latest arrival gets a slower flavour.
set slower 0
set tried [dict create]
for {set round 0} {$round < 400} {incr round} {
  ::davos::closure::measure $clock_port
  if {[::davos::closure::mean] >= $mean_floor_ps} {
    break
  }
  set pick ""
  foreach node [array names ::davos::closure::count] {
    if {$node eq "" || [dict exists $tried $node]} {
      continue
    }
    set master [[$::davos::clock::node_inst($node) getMaster] getName]
    if {[::davos::closure::vt_step $master -1] eq "" || $::davos::closure::high($node) > $latest_ps - $branch_window_ps} {
      continue
    }
    if {$pick eq "" || $::davos::closure::count($node) > $::davos::closure::count($pick)} {
      set pick $node
    }
  }
  if {$pick eq ""} {
    utl::warn FLW 822 "Clock trim: no branch left with room for a slower flavour."
    break
  }
  set master [[$::davos::clock::node_inst($pick) getMaster] getName]
  set old [::davos::closure::swap $pick [::davos::closure::vt_step $master -1]]
  ::davos::closure::measure $clock_port
  dict set tried $pick 1
  if {$::davos::closure::high() > $latest_ps} {
    ::davos::closure::swap $pick $old
  } else {
    incr slower
  }
}
utl::info FLW 823 "Clock trim: $slower cells swapped to a slower flavour."
::davos::clock::report $clock_port

# ----------------------------------------------------------------------------
# Constraints against the trimmed tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival, which the trim moved.
::davos::clock::report ts_clk
set ::clock_tree_built 1
source $::env(DAVOS_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

remove_fillers

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Global routing sees the routed wires as blockages, so its congestion
# figure is not the router's, and only the changed nets take its guides.
global_route -start_incremental -allow_congestion
repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized cells and the timing that the repair saw holds.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] == [[$inst getMaster] getWidth]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on new, moved or resized cells lose their wires and get new guides
# from the incremental global route. Every other net keeps its wires.
set changed [dict create]
set moved {}
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend moved $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
utl::info FLW 824 "Closure: [llength $moved] cells new, moved or resized, [dict size $changed] nets on them."
utl::info FLW 825 "Closure: first cells [lrange $moved 0 9]"

proc ::davos::closure::unwire {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
utl::info FLW 826 "Closure: [::davos::closure::unwire [dict keys $changed]] wires taken out."
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
# The router can stop on a pin that it finds no access to between the old
# wires of an untouched net (DRT-1231). The nets on that pin's cell then lose
# their wires too, keeping their guides, and the route is run again.
set unwired {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_closure_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > 4 || $message ne "DRT-1231"} {
    error $message
  }
  set nets {}
  foreach line [lsearch -all -inline [split $text \n] "*DRT-1231*"] {
    foreach word [regexp -all -inline {[^ \t'"]+} [string map {\\ ""} $line]] {
      set inst [$block findInst [file dirname $word]]
      if {[string first / $word] < 0 || $inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
    }
  }
  if {[llength $nets] == 0} {
    error "closure: no cell named in the DRT-1231 lines of attempt $attempt"
  }
  lappend unwired {*}$nets
  utl::warn FLW 827 "Closure: route attempt $attempt stopped on DRT-1231; [::davos::closure::unwire $nets] more wires taken out: $nets"
}
utl::info FLW 828 "Closure: routed in $attempt attempts, [llength $unwired] untouched nets routed again."
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
