# ============================================================================
# clock_balance.tcl  Macro clock taps and clock latency balance
# ============================================================================
# The hooks source this file again later in the same session, so the state
# below is created once and the detached macro pins survive.
namespace eval ::davos::clock {
  variable macro_pins
  variable sinks
  variable children
  variable node_inst
  variable node_input
  variable parent
  variable root_net
  variable pads
  variable pad_index
  if {![info exists macro_pins]} {
    set macro_pins {}
  }
}

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------
proc ::davos::clock::iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc ::davos::clock::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc ::davos::clock::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc ::davos::clock::is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

# Each node is an instance that passes the clock (buffer or clock gate),
# keyed by name, and the port's own net is the node "". Sinks are register
# clock pins and macro pins.
proc ::davos::clock::build_tree {clock_port} {
  variable sinks
  variable children
  variable node_inst
  variable node_input
  variable parent
  array unset sinks
  array unset children
  array unset node_inst
  array unset node_input
  array unset parent
  set block [ord::get_db_block]
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set queue [list [list "" [[$block findBTerm $clock_port] getNet]]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry node net
    set sinks($node) {}
    set children($node) {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [sta::find_pin [$iterm getName]]
      if {[[$inst getMaster] isBlock] || [dict exists $register_pins [get_full_name $pin]]} {
        lappend sinks($node) $pin
        continue
      }

      # Dummy loads of the tree builder drive nothing
      set out [output_net $inst]
      if {$out eq "" || [llength [$out getITerms]] < 2} {
        continue
      }
      set name [$inst getName]
      set node_inst($name) $inst
      set node_input($name) $iterm
      set parent($name) $node
      lappend children($node) $name
      lappend queue [list $name $out]
    }
  }
}

proc ::davos::clock::subtree_sinks {node} {
  variable sinks
  variable children
  set result $sinks($node)
  foreach child $children($node) {
    lappend result {*}[subtree_sinks $child]
  }
  return $result
}

proc ::davos::clock::latest {node} {
  set latest 0.0
  foreach pin [subtree_sinks $node] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Nearest clock gate above a node, or "" on the ungated tree
proc ::davos::clock::gate_of {node} {
  variable node_inst
  variable parent
  while {$node ne "" && [is_buffer $node_inst($node)]} {
    set node $parent($node)
  }
  return $node
}

# Buffers of the ungated tree that drive registers directly
proc ::davos::clock::free_leaf_buffers {clock_port} {
  variable sinks
  variable children
  variable node_inst
  build_tree $clock_port
  set leaves {}
  set queue {""}
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    if {$node ne "" && [llength $sinks($node)] > 0} {
      lappend leaves $node_inst($node)
    }
    foreach child $children($node) {
      if {[is_buffer $node_inst($child)]} {
        lappend queue $child
      }
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each register file clock pin loads 25 fF. The tree builder puts the macros
# on the clock-gate tree and gives each one a chain of delay buffers, so the
# pins leave the clock net before the tree is built and join the register
# tree afterwards, each macro behind a buffer of its own.
proc ::davos::clock::detach_macro_pins {clock_port} {
  variable macro_pins
  set macro_pins {}
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $clock_net} {
        lappend macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 801 "Detached [llength $macro_pins] macro clock pins from $clock_port."
}

# The macro buffer is fed from the input net of the nearest register leaf,
# so it sits at the depth of the leaves.
proc ::davos::clock::attach_macro_pins {clock_port buffer_cell} {
  variable macro_pins
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set leaves [free_leaf_buffers $clock_port]
  set by_instance [dict create]
  foreach entry $macro_pins {
    lassign $entry inst_name mterm_name
    dict lappend by_instance $inst_name [[$block findInst $inst_name] findITerm $mterm_name]
  }

  set index 0
  dict for {inst_name iterms} $by_instance {
    lassign [iterm_center [lindex $iterms 0]] x y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }

    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [[input_iterm $nearest] getNet]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr index
  }
  utl::info FLW 802 "Attached $index macros to the register tree of $clock_port."
}

# ----------------------------------------------------------------------------
# Tree repair
# ----------------------------------------------------------------------------
# A sink far from its leaf buffer moves to the nearest buffer that already
# drives sinks behind the same clock gate.
proc ::davos::clock::reattach_stray_sinks {clock_port limit_um} {
  variable sinks
  variable node_inst
  build_tree $clock_port
  set limit [expr {$limit_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set drivers [dict create]
  foreach node [array names sinks] {
    if {$node ne "" && [llength $sinks($node)] > 0} {
      dict lappend drivers [gate_of $node] $node
    }
  }

  set moved 0
  foreach leaves [dict values $drivers] {
    foreach leaf $leaves {
      lassign [$node_inst($leaf) getLocation] driver_x driver_y
      foreach pin $sinks($leaf) {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [iterm_center $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
          continue
        }
        set nearest $leaf
        set best 1e30
        foreach candidate [dict get $drivers [gate_of $leaf]] {
          lassign [$node_inst($candidate) getLocation] candidate_x candidate_y
          set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
          if {$distance < $best} {
            set best $distance
            set nearest $candidate
          }
        }
        if {$nearest ne $leaf} {
          $iterm disconnect
          $iterm connect [output_net $node_inst($nearest)]
          incr moved
        }
      }
    }
  }
  utl::info FLW 803 "Moved $moved clock sinks farther than $limit_um um from their leaf buffers."
}

# The tree builder balances its branches with delay buffers (named
# delaybuf_*) from estimates made before legalization, and forks the
# register tree with a buffer that drives one input. They only add delay,
# so all of them are taken out and the tree is balanced again from measured
# arrivals.
proc ::davos::clock::strip_delay_buffers {clock_port} {
  variable children
  variable node_inst
  build_tree $clock_port
  set removed 0
  foreach node [array names children] {
    if {$node eq "" || ![is_buffer $node_inst($node)]} {
      continue
    }
    set inst $node_inst($node)
    set out [output_net $inst]
    set single [expr {[llength $children($node)] == 1 && [llength [$out getITerms]] == 2}]
    if {!$single && ![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set feed [[input_iterm $inst] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  utl::info FLW 804 "Removed $removed delay buffers from the $clock_port tree."
}

# While the latest sink arrives after the limit, the clock gate above it
# moves to the input net of the buffer that feeds it, one level up. A move
# that does not make the latest sink earlier is undone and ends the search,
# and no gate moves onto the port's net.
proc ::davos::clock::lift_late_gates {clock_port limit} {
  variable sinks
  variable node_input
  variable parent
  build_tree $clock_port
  set latest [latest ""]
  while {$latest > $limit} {
    set late_node ""
    foreach node [array names sinks] {
      foreach pin $sinks($node) {
        if {[get_property $pin arrival_max_rise] >= $latest} {
          set late_node $node
        }
      }
    }
    set gate [gate_of $late_node]
    if {$gate eq "" || $parent($gate) eq "" || $parent($parent($gate)) eq ""} {
      utl::warn FLW 806 [format "No clock gate to lift above a sink at %.1f ps." $latest]
      break
    }

    set iterm $node_input($gate)
    set from [$iterm getNet]
    $iterm disconnect
    $iterm connect [$node_input($parent($gate)) getNet]
    estimate_parasitics -placement
    set lifted [latest ""]
    if {$lifted >= $latest} {
      $iterm disconnect
      $iterm connect $from
      estimate_parasitics -placement
      utl::info FLW 807 [format "Lifting %s leaves the latest sink at %.1f ps; kept in place." $gate $lifted]
      break
    }
    utl::info FLW 808 [format "Lifted %s: latest sink %.1f ps, was %.1f ps." $gate $lifted $latest]
    set latest $lifted
    build_tree $clock_port
  }
}

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------
proc ::davos::clock::insert_pad {node cell} {
  variable node_input
  variable root_net
  variable pad_index
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name clkpad_$pad_index
  set net_name clknet_pad_$pad_index
  incr pad_index

  # Root pad next to the port
  if {$node eq ""} {
    set box [[lindex [$root_net getBTerms] 0] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + 2.0}]]
    insert_buffer -buffer_cell $cell -net [sta::find_net [$root_net getName]] -location $location \
      -buffer_name $name -net_name $net_name
    return [[lindex [$root_net getITerms] 0] getInst]
  }

  set iterm $node_input($node)
  lassign [iterm_center $iterm] x y
  set location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]]
  insert_buffer -buffer_cell $cell -net [sta::find_net [[$iterm getNet] getName]] \
    -load_pins [list [sta::find_pin [$iterm getName]]] -location $location \
    -buffer_name $name -net_name $net_name
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# Each cell is inserted afresh rather than swapped in with replace_cell,
# which leaves stale parasitics on a chain of pads. remove_buffers strips
# every buffer when its list is empty, so it only ever gets one named pad.
proc ::davos::clock::fit_pad {node ceiling cells} {
  variable pads
  foreach cell $cells {
    set pad [insert_pad $node $cell]
    if {[latest $node] <= $ceiling} {
      lappend pads [list [$pad getName] $node]
      return 1
    }
    remove_buffers [list [sta::find_instance [$pad getName]]]
  }
  return 0
}

# Top-down: pads at each node while its latest sink has room for one
proc ::davos::clock::add_pads {ceiling menu} {
  variable children
  set fastest [lindex $menu end-1]
  set added 0
  set queue {""}
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    set latest [latest $node]
    while {$ceiling - $latest >= $fastest} {
      set cells {}
      foreach {delay cell} $menu {
        if {$delay <= $ceiling - $latest} {
          lappend cells $cell
        }
      }
      if {![fit_pad $node $ceiling $cells]} {
        break
      }
      set latest [latest $node]
      incr added
    }
    lappend queue {*}$children($node)
  }
  return $added
}

# Bottom-up: a pad whose branch went over the ceiling, as later pads loaded
# the nets above it, gives way to a faster cell or none.
proc ::davos::clock::trim_pads {ceiling menu} {
  variable pads
  set trimmed 0
  foreach entry [lreverse $pads] {
    lassign $entry name node
    set pad [[ord::get_db_block] findInst $name]
    if {$pad eq "NULL" || [latest $node] <= $ceiling} {
      continue
    }
    set cell [[$pad getMaster] getName]
    set faster {}
    foreach {delay candidate} $menu {
      if {[llength $faster] > 0 || $candidate eq $cell} {
        lappend faster $candidate
      }
    }
    remove_buffers [list [sta::find_instance $name]]
    set pads [lsearch -all -inline -not -index 0 $pads $name]
    fit_pad $node $ceiling [lrange $faster 1 end]
    incr trimmed
  }
  return $trimmed
}

# Pads go in at node inputs from the root down, each as slow as the latest
# sink below the node allows under the ceiling. The menu lists pad cells by
# delay, slowest first.
proc ::davos::clock::balance {clock_port ceiling menu} {
  variable root_net
  variable pads
  variable pad_index
  if {![info exists pad_index]} {
    set pad_index 0
    set pads {}
  }
  set root_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  for {set round 1} {$round <= 4} {incr round} {
    build_tree $clock_port
    estimate_parasitics -placement
    set added [add_pads $ceiling $menu]
    estimate_parasitics -placement
    set trimmed [trim_pads $ceiling $menu]
    utl::info FLW 805 "Balance round $round: $added pads added, $trimmed trimmed, [llength $pads] in the tree."
    if {$trimmed == 0} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc ::davos::clock::report {clock_port {cap_ps 350.0}} {
  build_tree $clock_port
  set pins [subtree_sinks ""]
  set total 0.0
  set earliest 1e30
  set latest 0.0
  set over 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    if {$arrival > $cap_ps} {
      incr over
    }
  }
  utl::report [format "%s insertion at SS: %d sinks, %.1f to %.1f ps, mean %.1f ps, %d over %.0f ps" \
    $clock_port [llength $pins] $earliest $latest [expr {$total / [llength $pins]}] $over $cap_ps]
}
