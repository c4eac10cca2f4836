# ============================================================================
# post_route.tcl  Procedures for edits on a routed database
# ============================================================================
# Shared by the closure stage and the kit-update ECO. Clock arrivals are SS
# without derates, as the insertion window is specified.
namespace eval ::davos::routed {}

# ----------------------------------------------------------------------------
# Cell flavours
# ----------------------------------------------------------------------------
# Threshold-voltage neighbour of a cell, one step faster (+1) or slower (-1).
# The three flavours of a cell share one footprint and pin layout, so a swap
# needs no new wiring. Only cells with a Liberty view are offered, so a kit
# that drops a flavour drops it here too.
proc ::davos::routed::vt_step {master step} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $flavour] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex {R L SL} $index]
  if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

proc ::davos::routed::swap {node master} {
  set inst $::davos::clock::node_inst($node)
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  return $old
}

# ----------------------------------------------------------------------------
# Tree measurement
# ----------------------------------------------------------------------------
proc ::davos::routed::aggregate {node} {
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

proc ::davos::routed::measure {clock_port} {
  variable arrival
  variable owner
  array unset arrival
  array unset owner
  ::davos::clock::build_tree $clock_port
  aggregate ""
}

proc ::davos::routed::mean {} {
  variable count
  variable total
  return [expr {$total() / $count()}]
}

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------
# The tree was balanced on estimated wires. On extracted ones its branches
# spread, so it is trimmed by threshold-voltage swaps alone, which leave the
# wiring as routed. Late sinks first: the highest node above the latest sink
# whose whole branch is late gets a faster flavour, else the lowest node that
# has one. Then, while the mean is under its floor, the largest branch with
# room under the latest arrival gets a slower flavour.
proc ::davos::routed::trim_clock {clock_port latest_ps mean_floor_ps} {
  set branch_window_ps 10.0
  ::davos::clock::report $clock_port

  set tried [dict create]
  set faster 0
  for {set round 0} {$round < 400} {incr round} {
    measure $clock_port
    if {$::davos::routed::high() <= $latest_ps} {
      break
    }
    set late ""
    foreach {name value} [array get ::davos::routed::arrival] {
      if {$late eq "" || $value > $::davos::routed::arrival($late)} {
        set late $name
      }
    }
    set path {}
    for {set node $::davos::routed::owner($late)} {$node ne ""} {set node $::davos::clock::parent($node)} {
      lappend path $node
    }
    set pick ""
    foreach node [lreverse $path] {
      set master [[$::davos::clock::node_inst($node) getMaster] getName]
      if {![dict exists $tried $node] && [vt_step $master 1] ne ""
          && $::davos::routed::low($node) >= $latest_ps - $branch_window_ps} {
        set pick $node
        break
      }
    }
    if {$pick eq ""} {
      foreach node $path {
        set master [[$::davos::clock::node_inst($node) getMaster] getName]
        if {![dict exists $tried $node] && [vt_step $master 1] ne ""} {
          set pick $node
          break
        }
      }
    }
    if {$pick eq ""} {
      utl::warn FLW 820 "Clock trim: no faster flavour left above $late."
      break
    }
    set before $::davos::routed::high($pick)
    set master [[$::davos::clock::node_inst($pick) getMaster] getName]
    set old [swap $pick [vt_step $master 1]]
    measure $clock_port
    if {$::davos::routed::high($pick) >= $before} {
      swap $pick $old
      dict set tried $pick 1
    } else {
      incr faster
    }
  }
  utl::info FLW 821 "Clock trim: $faster cells swapped to a faster flavour."
  ::davos::clock::report $clock_port

  set slower 0
  set tried [dict create]
  for {set round 0} {$round < 400} {incr round} {
    measure $clock_port
    if {[mean] >= $mean_floor_ps} {
      break
    }
    set pick ""
    foreach node [array names ::davos::routed::count] {
      if {$node eq "" || [dict exists $tried $node]} {
        continue
      }
      set master [[$::davos::clock::node_inst($node) getMaster] getName]
      if {[vt_step $master -1] eq "" || $::davos::routed::high($node) > $latest_ps - $branch_window_ps} {
        continue
      }
      if {$pick eq "" || $::davos::routed::count($node) > $::davos::routed::count($pick)} {
        set pick $node
      }
    }
    if {$pick eq ""} {
      utl::warn FLW 822 "Clock trim: no branch left with room for a slower flavour."
      break
    }
    set master [[$::davos::clock::node_inst($pick) getMaster] getName]
    set old [swap $pick [vt_step $master -1]]
    measure $clock_port
    dict set tried $pick 1
    if {$::davos::routed::high() > $latest_ps} {
      swap $pick $old
    } else {
      incr slower
    }
  }
  utl::info FLW 823 "Clock trim: $slower cells swapped to a slower flavour."
  ::davos::clock::report $clock_port
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
# Place, orientation and width of every cell, to find what an edit changed.
proc ::davos::routed::snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
  }
  return $cells
}

# Cells that the edits left alone are locked, so that legalization moves
# only new and resized cells and the timing that the repair saw holds.
proc ::davos::routed::legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Signal nets on new, moved or resized cells
proc ::davos::routed::changed_nets {before} {
  set changed [dict create]
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  utl::info FLW 824 "Routed edit: [llength $moved] cells new, moved or resized, [dict size $changed] nets on them."
  utl::info FLW 825 "Routed edit: first cells [lrange $moved 0 9]"
  return [dict keys $changed]
}

# Signal nets on cells within halo_um of a changed cell. The router finds
# the pins of such neighbours blocked by their own old wires (DRT-1231), so
# their nets are routed again with the changed ones. Clock nets keep their
# wires, so that the trimmed tree stays as measured.
proc ::davos::routed::neighbour_nets {before halo_um} {
  set block [ord::get_db_block]
  set halo [::davos::dbu $halo_um]
  set bucket [::davos::dbu 10.0]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend areas $i,$j $area
      }
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]
    if {![dict exists $areas $key]} {
      continue
    }
    foreach area [dict get $areas $key] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] 1
        }
      }
      break
    }
  }
  return [dict keys $nets]
}

proc ::davos::routed::unwire {names} {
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

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
# The cell-use plan holds here as in the flow's own repairs, which apply it
# at each stage; without it the hold repair took fractional delay cells
# (run r10). Slew is repaired with the flow's margin, since a 2% margin left
# a 308 ps net against the 320 ps limit (run r10). Global routing sees the
# routed wires as blockages, so its congestion figure is not the router's,
# and only the rerouted nets take its guides. Setup is repaired by the moves
# of setup_sequence, which add no buffer: a new buffer makes the resizer
# build the net from its global route, which stopped with RSZ-0074 on a net
# of the routed database (run r10a). The incremental global route stays
# open for reroute.
proc ::davos::routed::repair {setup_sequence} {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 2
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence $setup_sequence -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
}

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------
# Nets on new, moved or resized cells lose their wires and get new guides,
# with the signal nets of the cells within halo_um of them (neighbour_nets);
# every other net keeps its wires. The incremental global route that repair
# opened is closed here. The caller writes the database, and flow/route.tcl
# routes it in detail in a session of its own.
proc ::davos::routed::release {before halo_um label} {
  set changed [changed_nets $before]
  set neighbours [neighbour_nets $before $halo_um]
  utl::info FLW 826 "$label: [unwire $changed] wires taken out, [unwire $neighbours] of [llength $neighbours] neighbour nets."
  global_route -end_incremental -allow_congestion
}
