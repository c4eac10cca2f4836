# ============================================================================
# record.tcl  Figures of ECO 2 on its final database
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/post_route.tcl
source $::env(ECO_DIR)/eco2/figures.tcl

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The first pass (flow variant eco2_first) keeps the start's cells, wires
# and figures, the patch, and the cone and depth reports of the start.
set first_results [file join [file dirname $results] eco2_first]
set first_reports [file join [file dirname $reports] eco2_first]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The final report's extraction, with the updated rules, at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
unset_timing_derate
set final_insertion [::davos::eco2::insertion]
set ::clock_tree_built 1
source $::env(DAVOS_SDC)

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco2: [llength $open] nets have no wires: [lrange $open 0 9]"
}

# ----------------------------------------------------------------------------
# Cells and wires against the start
# ----------------------------------------------------------------------------
# Fill cells are left out, since the route replaces them wherever it runs.
proc fill {master} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set start_cells [dict create]
set start_wires [dict create]
set start_figures [dict create]
set stream [open $first_results/6_0_eco2_start.txt]
while {[gets $stream line] >= 0} {
  set fields [lassign $line kind name]
  if {$kind eq "cell" && ![fill [lindex $fields 0]]} {
    dict set start_cells $name $fields
  } elseif {$kind eq "wire"} {
    dict set start_wires $name [lindex $fields 0]
  } elseif {$kind eq "figure"} {
    dict set start_figures $name [lindex $fields 0]
  }
}
close $stream

set changes [dict create added {} removed {} resized {} moved {} rerouted {}]
set final_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[fill $master]} {
    continue
  }
  set name [$inst getName]
  dict set final_cells $name 1
  if {![dict exists $start_cells $name]} {
    dict lappend changes added "$name $master"
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location
  if {$start_master ne $master} {
    dict lappend changes resized "$name $start_master -> $master"
  }
  if {$start_location ne [$inst getLocation]} {
    dict lappend changes moved "$name $start_location -> [$inst getLocation]"
  }
}
dict for {name fields} $start_cells {
  if {![dict exists $final_cells $name]} {
    dict lappend changes removed "$name [lindex $fields 0]"
  }
}

# A net is rerouted when it is new or its wire differs from the start's.
set clock_rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set now [::davos::eco2::wire_key $wire]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $now} {
    dict lappend changes rerouted $name
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_rerouted $name
    }
  }
}

# ----------------------------------------------------------------------------
# Logic depth through promote
# ----------------------------------------------------------------------------
exec python3 $::env(ECO_DIR)/eco2/cone.py depth $results/6_final.v $reports/6_eco2_depth_after.rpt \
  {*}$::env(LIB_FILES) >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Timing, insertion and slew
# ----------------------------------------------------------------------------
set final_figures [::davos::eco2::figures $final_insertion [dict get $changes rerouted]]
set slew [dict get $final_figures slew_detail]
set limit_ps [::davos::eco2::slew_limit]
set rerouted_nets [dict create]
foreach name [dict get $changes rerouted] {
  dict set rerouted_nets $name 1
}
set over_rerouted {}
foreach item [dict get $slew over] {
  if {[dict exists $rerouted_nets [lindex $item 2]]} {
    lappend over_rerouted $item
  }
}

proc endpoint_pins {patch} {
  set pins {}
  set stream [open $patch]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "endpoint"} {
      set pin [sta::find_pin "[lindex $line 1]/[lindex $line 2]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco2: endpoint [lindex $line 1]/[lindex $line 2] is not in the final database"
      }
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set stream [open $reports/6_eco2.rpt w]
puts $stream "ECO 2 on the kit-update ECO database, flow figures on each database's own"
puts $stream "extraction (updated rules), SS for setup, insertion and slew, FF for hold.\n"

set rows {
  setup_ss       "Setup WNS at SS (ps)"         %.1f
  hold_ff        "Hold WNS at FF (ps)"          %.1f
  setup_failing  "Setup failing endpoints"      %d
  hold_failing   "Hold failing endpoints"       %d
  insertion_min  "core_clk insertion min (ps)"  %.1f
  insertion_mean "core_clk insertion mean (ps)" %.1f
  insertion_max  "core_clk insertion max (ps)"  %.1f
  slew           "Signal slew at SS (ps)"       %.1f
  slew_where     "  at"                         %s
  slew_over      "  pins over the margin"       %d
}
puts $stream [format "%-30s %-28s %s" "Figure" "Kit-update ECO" "ECO 2"]
foreach {key label form} $rows {
  puts $stream [format "%-30s %-28s %s" $label [format $form [dict get $start_figures $key]] \
    [format $form [dict get $final_figures $key]]]
}
puts $stream ""
foreach kind {added removed resized moved} {
  puts $stream [format "%-30s %8d" "Cells $kind" [llength [dict get $changes $kind]]]
}
puts $stream [format "%-30s %8d" "Nets rerouted" [llength [dict get $changes rerouted]]]
puts $stream [format "%-30s %8d" "  of them clock nets" [llength $clock_rerouted]]
puts $stream [format "%-30s %8.1f ps  %s" "Worst slew on a rerouted net" \
  [dict get $slew named_worst] [dict get $slew named_where]]
puts $stream [format "%-30s %8d (margin %.0f ps)" "  rerouted pins over the margin" [llength $over_rerouted] $limit_ps]

foreach kind {added removed resized moved} {
  puts $stream "\nCells $kind:"
  foreach item [dict get $changes $kind] {
    puts $stream "  $item"
  }
}
puts $stream "\nPins over the slew margin:"
foreach item [dict get $slew over] {
  puts $stream [format "  %-40s %6.1f ps  %s" {*}$item]
}
puts $stream "\nClock nets rerouted:"
foreach item $clock_rerouted {
  puts $stream "  $item"
}
puts $stream "\nNets rerouted:"
foreach item [dict get $changes rerouted] {
  puts $stream "  $item"
}
foreach {label file} [list "Cone" $first_reports/6_eco2_cone.rpt \
                           "Depth through promote, start" $first_reports/6_eco2_depth_before.rpt \
                           "Depth through promote, ECO 2" $reports/6_eco2_depth_after.rpt] {
  set input [open $file]
  puts $stream "\n$label:\n[read $input]"
  close $input
}

sta::redirect_string_begin
foreach pin [endpoint_pins $first_results/6_0_eco2.patch] {
  report_checks -to $pin -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  report_checks -to $pin -path_delay min -corner fast -fields {slew cap fanout} -digits 1
}
set changed [sta::redirect_string_end]
puts $stream "Changed paths, SS setup and FF hold, on the final extraction:\n$changed"

sta::redirect_string_begin
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
set worst_paths [sta::redirect_string_end]
puts $stream "Block:\n$worst_paths"
close $stream
utl::info FLW 843 "ECO 2: record in $reports/6_eco2.rpt"

# Every net that ECO 2 routed ends within the flow's slew margin.
if {[llength $over_rerouted]} {
  error "eco2: [llength $over_rerouted] pins of rerouted nets over $limit_ps ps, first [lindex $over_rerouted 0]"
}
