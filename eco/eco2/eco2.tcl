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
source $::env(ECO_DIR)/eco2/figures.tcl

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
set start_insertion [::davos::eco2::insertion]
set ::clock_tree_built 1
source $::env(DAVOS_SDC)
report_worst_slack -max
report_worst_slack -min

set before [::davos::routed::snapshot]

# Cells, wires and figures of the start, for the record
set start_figures [::davos::eco2::figures $start_insertion {}]
set stream [open $results/6_0_eco2_start.txt w]
dict for {key value} $start_figures {
  if {$key ne "slew_detail"} {
    puts $stream [list figure $key $value]
  }
}
foreach inst [$block getInsts] {
  puts $stream [list cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts $stream [list wire [$net getName] [::davos::eco2::wire_key $wire]]
  }
}
close $stream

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

# The incremental global route opens before the first edit, because a net
# made before it opens gets no guides and the detailed route leaves it open.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental -allow_congestion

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
# Each new cell starts at the mean of its load pins, the last cell of the
# cone first, so the cone follows its endpoints. A macro's pin is taken, not
# its origin, which lies a macro's width away. Legalization then moves only
# the new cells.
foreach inst [lreverse $added] {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        if {!$found} {
          lassign [[$load getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco2: [$inst getName] drives no placed load"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
::davos::routed::legalize $before

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The steps of ::davos::routed::repair, whose incremental global route is
# already open here. Setup and hold are repaired to the flow's margins or to
# the start's own worst slack, whichever is less, so that ECO 2 repairs what
# it made worse and leaves the paths it did not touch as the start has them.
# With the flow's margins the hold repair buffered 177 untouched endpoints
# of a stand-in start.
set margins [::davos::eco2::margins $start_figures]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 2
repair_timing -setup -setup_margin [dict get $margins setup] -sequence "sizeup,swap" -skip_last_gasp
repair_timing -hold -hold_margin [dict get $margins hold] -max_buffer_percent 5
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

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------
# The nets that lost a load keep wires to the old pins, so they lose them
# too and are routed again with the touched nets and their neighbours.
utl::info FLW 842 "ECO 2: [::davos::routed::unwire $touched] wires of nets that lost a load taken out."
::davos::routed::release $before 0.5 "ECO 2"

# Every net left without wires must have guides for the detailed route.
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco2: [llength $unguided] nets have neither wires nor guides: [lrange $unguided 0 9]"
}

orfs_write_db $results/6_1_release.odb
orfs_write_sdc $results/6_1_release.sdc
