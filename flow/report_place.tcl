# ============================================================================
# report_place.tcl  Placed timing at SS by path group and unit
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "corner %-5s %s worst slack %8.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold "}] $worst]
  }
}
report_wns
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
dict for {flavour count} $flavours {
  puts [format "cells %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# ----------------------------------------------------------------------------
# Worst paths between units
# ----------------------------------------------------------------------------
set unit_of [dict create]
set stream [open $::davos::units_file r]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] instance unit
  dict set unit_of [string map {\\ {}} $instance] $unit
}
close $stream

proc ::davos::unit_of_pin {pin unit_of} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set slash [string first / $name]
  if {$slash < 0} {
    return [expr {[llength [get_ports -quiet $name]] ? "port" : "top"}]
  }
  set instance [string range $name 0 [expr {$slash - 1}]]
  return [expr {[dict exists $unit_of $instance] ? "[dict get $unit_of $instance]:$instance" : $instance}]
}

set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set from [::davos::unit_of_pin [get_property $path_end startpoint] $unit_of]
  set to   [::davos::unit_of_pin [get_property $path_end endpoint] $unit_of]
  set slack [get_property $path_end slack]
  set key [list $from $to]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 0.0]
  }
  lassign [dict get $groups $key] worst count total
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count] [expr {$total + $slack}]]
}
puts "\nFailing endpoints at SS by start and end unit (slack in ps)"
puts [format "%-34s %-34s %8s %6s %10s" from to worst count tns]
foreach entry [lsort -real -index {1 0} [lmap {key value} $groups {list $key $value}]] {
  lassign $entry key value
  lassign $key from to
  lassign $value worst count total
  puts [format "%-34s %-34s %8.1f %6d %10.1f" $from $to $worst $count $total]
}

puts "\nWorst paths at SS"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded -digits 1
