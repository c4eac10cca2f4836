# ============================================================================
# figures.tcl  Timing, insertion and slew of ECO 2's start and result
# ============================================================================
namespace eval ::davos::eco2 {}

# The flow's repair margin under the kit's 320 ps limit at SS
proc ::davos::eco2::slew_limit {} {
  return [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
}

# Worst slew over the pins of signal nets, over those of the named nets, and
# the pins above limit_ps with their nets. Pins on a clock network are left
# out, since sign-off judges the clock's slew apart.
proc ::davos::eco2::slews {limit_ps nets} {
  set block [ord::get_db_block]
  set named [dict create]
  foreach name $nets {
    dict set named $name 1
  }
  set result [dict create worst 0.0 where "" named_worst 0.0 named_where "" over {}]
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set net_name [get_full_name $net]
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {$slew > [dict get $result worst]} {
      dict set result worst $slew
      dict set result where $name
    }
    if {$slew > $limit_ps} {
      dict lappend result over [list $name [format %.1f $slew] $net_name]
    }
    if {[dict exists $named $net_name] && $slew > [dict get $result named_worst]} {
      dict set result named_worst $slew
      dict set result named_where $name
    }
  }
  return $result
}

# core_clk insertion at SS, taken without derates as the insertion window
# is specified, so before the constraints set them
proc ::davos::eco2::insertion {} {
  ::davos::routed::measure core_clk
  return [dict create \
    insertion_min  $::davos::routed::low() \
    insertion_mean [::davos::routed::mean] \
    insertion_max  $::davos::routed::high()]
}

# Flow figures of the loaded database on its extraction and constraints:
# setup at SS, hold at FF, failing endpoints and the worst signal slew, with
# the insertion measured before. Needs clock_balance.tcl and post_route.tcl.
proc ::davos::eco2::figures {insertion nets} {
  set slew [slews [slew_limit] $nets]
  return [dict merge [dict create \
    setup_ss        [sta::worst_slack -max -corner slow] \
    hold_ff         [sta::worst_slack -min -corner fast] \
    setup_failing   [sta::endpoint_violation_count max] \
    hold_failing    [sta::endpoint_violation_count min]] $insertion [dict create \
    slew            [dict get $slew worst] \
    slew_where      [dict get $slew where] \
    slew_over       [llength [dict get $slew over]] \
    slew_detail     $slew]]
}

# Setup and hold margins of ECO 2's repairs: the flow's, or the start's own
# worst slack at SS and FF where that is less, never below zero
proc ::davos::eco2::margins {start} {
  set setup [expr {max(0.0, min($::env(SETUP_SLACK_MARGIN), [dict get $start setup_ss]))}]
  set hold [expr {max(0.0, min($::env(HOLD_SLACK_MARGIN), [dict get $start hold_ff]))}]
  utl::info FLW 844 [format "ECO 2: repair margins %.1f ps setup, %.1f ps hold." $setup $hold]
  return [dict create setup $setup hold $hold]
}

# A net's wire as its opcodes and data, so that a rerouted net is told apart
# from one that kept its wire. getLength is not readable from Tcl.
proc ::davos::eco2::wire_key {wire} {
  set key {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend key [$wire getOpcode $index] [$wire getData $index]
  }
  return [join $key]
}
