# ============================================================================
# slew.tcl  Worst signal slew of ECO 2's start and result
# ============================================================================
namespace eval ::davos::eco2 {}

# Worst slew over the pins of signal nets, over those of the named nets, and
# the pins above limit_ps. Pins on a clock network are left out, since
# sign-off judges the clock's slew apart.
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
    set db_net [$block findNet [get_full_name $net]]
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
      dict lappend result over [list $name [format %.1f $slew] [get_full_name $net]]
    }
    if {[dict exists $named [get_full_name $net]] && $slew > [dict get $result named_worst]} {
      dict set result named_worst $slew
      dict set result named_where $name
    }
  }
  return $result
}

# The flow's repair margin under the kit's 320 ps limit at SS
proc ::davos::eco2::slew_limit {} {
  return [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
}
