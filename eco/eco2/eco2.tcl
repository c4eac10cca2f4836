# ============================================================================
# eco2.tcl  ECO 2 on the kit-update ECO database
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/post_route.tcl
source $::env(FASTROUTE_TCL)
source $::env(ECO_DIR)/banned.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set cone    "python3 $::env(ECO_DIR)/eco2/cone.py"

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_0_routed.spef
}
unset_timing_derate
::davos::clock::report core_clk
set ::clock_tree_built 1
source $::env(DAVOS_SDC)
report_worst_slack -max
report_worst_slack -min

proc ::davos::routed::masters {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

set before  [::davos::routed::snapshot]
set masters [::davos::routed::masters]

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
write_verilog $results/6_0_routed.v
exec {*}$cone patch $::env(ECO2_BEFORE) $::env(ECO2_AFTER) $results/6_0_routed.v \
  $results/6_0_eco2.patch $reports/6_eco2_cone.rpt {*}$::env(LIB_FILES) >@ stdout 2>@ stderr
exec {*}$cone depth $results/6_0_routed.v $reports/6_eco2_depth_before.rpt {*}$::env(LIB_FILES) >@ stdout 2>@ stderr

set stream [open $results/6_0_eco2.patch]
set patch [lsearch -all -inline -not [split [read $stream] \n] ""]
close $stream

proc ::davos::routed::net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "eco2: net $name is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The copied cells come from a netlist mapped under the cell-use plan, and
# are checked against it all the same.
set banned [::davos::eco::banned_cells $::env(KIT_BANNED)]
set added {}
foreach line [lsearch -all -inline $patch "cell *"] {
  set pins [lassign $line kind name master]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master] || [dict exists $banned $master]} {
      error "eco2: $name would be a $master, which the cell-use plan excludes"
    }
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [::davos::routed::net $net_name]
  }
  lappend added $inst
}

# An endpoint behind a chain of single-load buffers (hold buffers in front
# of the macro) takes the new net at the head of the chain, so the chain
# keeps its delay.
set old_nets {}
set roots {}
foreach line [lsearch -all -inline $patch "endpoint *"] {
  lassign $line kind name pin root
  set iterm [[$block findInst $name] findITerm $pin]
  while {1} {
    set net [$iterm getNet]
    set drivers [lsearch -all -inline -not [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] || [llength $drivers] != 1} {
      break
    }
    set driver [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|HB)[0-9x]} [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm A]
  }
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [::davos::routed::net $root]
  lappend roots $root
  utl::info FLW 840 "ECO 2: $name/$pin takes $root at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}
set roots [lsort -unique $roots]

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A combinational cell whose outputs drive nothing is removed, and so on
# back through its inputs. Registers, clock gates, latches and macros stay.
proc ::davos::routed::loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set touched {}
set queue [lsort -unique $old_nets]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[::davos::routed::loads $net]} {
    lappend touched $name
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]]} {
      continue
    }
    set live 0
    set inputs {}
    foreach term [$inst getITerms] {
      set other [$term getNet]
      if {$other eq "NULL" || [$other getSigType] ni {SIGNAL}} {
        continue
      }
      if {[$term isOutputSignal] && [::davos::routed::loads $other]} {
        set live 1
      } elseif {[$term isInputSignal]} {
        lappend inputs [$other getName]
      }
    }
    if {$live} {
      continue
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set touched [lsort -unique [lmap name $touched {expr {[$block findNet $name] ne "NULL" ? $name : ""}}]]
set touched [lsearch -all -inline -not $touched ""]
utl::info FLW 841 "ECO 2: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets lost a load."

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of its loads, the last cell of the cone
# first, so the cone follows its endpoints. Legalization then moves only the
# new cells.
foreach inst [lreverse $added] {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
remove_fillers
::davos::routed::legalize $before

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
::davos::routed::repair "sizeup,swap"
::davos::routed::legalize $before

set left {}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "eco2: banned cells left: [lrange $left 0 9]"
}

# SS setup and FF hold through each net, as text
proc ::davos::routed::paths {nets} {
  sta::redirect_string_begin
  foreach {kind corner} {max slow min fast} {
    if {[llength $nets]} {
      foreach net $nets {
        report_checks -through [get_nets $net] -path_delay $kind -corner $corner \
          -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
      }
    } else {
      report_checks -path_delay $kind -corner $corner -digits 1
    }
  }
  return [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Incremental route and fill
# ----------------------------------------------------------------------------
# The nets that lost a load keep wires to the old pins, so they are routed
# again with the touched nets and their neighbours.
set rerouted [lsort -unique [concat [::davos::routed::changed_nets $before] \
  [::davos::routed::neighbour_nets $before 0.5] $touched]]
utl::info FLW 842 "ECO 2: [::davos::routed::unwire $touched] wires of nets that lost a load taken out."
::davos::routed::reroute $before 0.5 "ECO 2" $reports/6_eco2_drc.rpt

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco2: [llength $open] nets left without wires: [lrange $open 0 9]"
}

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Timed on the new wires, extracted with the updated rules once the
# database is written, because extraction rewrites the wires it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_1_eco2.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_1_eco2.spef
}
write_verilog $results/6_1_eco2.v
exec {*}$cone depth $results/6_1_eco2.v $reports/6_eco2_depth_after.rpt {*}$::env(LIB_FILES) >@ stdout 2>@ stderr

set after [::davos::routed::masters]
set figures [dict create added {} removed {} resized {} moved {}]
dict for {name value} $after {
  if {![dict exists $masters $name]} {
    dict lappend figures added "$name [lindex $value 0]"
  } elseif {[lindex [dict get $masters $name] 0] ne [lindex $value 0]} {
    dict lappend figures resized "$name [lindex [dict get $masters $name] 0] -> [lindex $value 0]"
  } elseif {[lindex [dict get $masters $name] 1] ne [lindex $value 1]} {
    dict lappend figures moved $name
  }
}
dict for {name value} $masters {
  if {![dict exists $after $name] && ![string match FILLER* [lindex $value 0]]} {
    dict lappend figures removed "$name [lindex $value 0]"
  }
}

set stream [open $reports/6_eco2.rpt w]
puts $stream "ECO 2 on the kit-update ECO database\n"
foreach kind {added removed resized moved} {
  puts $stream [format "%-16s %6d" "Cells $kind" [llength [dict get $figures $kind]]]
}
puts $stream [format "%-16s %6d" "Nets rerouted" [llength $rerouted]]
foreach kind {added removed resized moved} {
  puts $stream "\nCells $kind:"
  foreach item [dict get $figures $kind] {
    puts $stream "  $item"
  }
}
foreach file {6_eco2_cone.rpt 6_eco2_depth_before.rpt 6_eco2_depth_after.rpt} {
  set input [open $reports/$file]
  puts $stream "\n$file:\n[read $input]"
  close $input
}
puts $stream "Changed paths (SS setup, FF hold) on the extracted ECO 2 wires:"
puts $stream [::davos::routed::paths $roots]
puts $stream "Block:"
puts $stream [::davos::routed::paths {}]
close $stream
utl::info FLW 843 "ECO 2: record in $reports/6_eco2.rpt"
