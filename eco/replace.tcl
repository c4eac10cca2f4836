# ============================================================================
# replace.tcl  Kit-update ECO, first step: banned cells become legal ones
# ============================================================================
# Runs on the frozen routed database with no Liberty loaded. The updated kit
# has no Liberty for a banned cell, and swapMaster from a cell without one
# to a cell with one stops the timer with signal 11 (run r12a), so the swaps
# are made here, where the timer holds no cells, and eco.tcl times the
# result. The names of the replaced cells go to a list that eco.tcl reads,
# so that their nets are routed again and legalization may move them, and
# the wires are extracted with the updated rules for eco.tcl to time.
read_db $::env(RESULTS_DIR)/6_0_routed.odb
set block [ord::get_db_block]

namespace eval ::davos::eco {}
source $::env(ECO_DIR)/banned.tcl
set banned [::davos::eco::banned_cells $::env(KIT_BANNED)]

# A legal cell is a standard cell of the database's libraries that the
# update keeps. The updated kit keeps the Liberty of every cell it keeps.
proc ::davos::eco::legal {name} {
  expr {[[ord::get_db] findMaster $name] ne "NULL" && ![dict exists $::banned $name]}
}

proc ::davos::eco::pins {master} {
  lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

# Legal cell of the same function. An SLVT sequential cell becomes its LVT
# twin, else RVT, on the same footprint. A fractional drive becomes the
# narrowest legal drive of the same gate and flavour with the same pins.
proc ::davos::eco::twin {master} {
  set name [$master getName]
  if {[regexp {^(.+)_ASAP7_75t_SL$} $name -> base]} {
    foreach flavour {L R} {
      if {[legal ${base}_ASAP7_75t_$flavour]} {
        return ${base}_ASAP7_75t_$flavour
      }
    }
  }
  if {[regexp {^([A-Za-z0-9]+)xp(33|67)_ASAP7_75t_(R|L|SL)$} $name -> gate drive flavour]} {
    set best ""
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        set other [$candidate getName]
        if {![string match ${gate}x*_ASAP7_75t_$flavour $other] || ![legal $other]
            || [pins $candidate] ne [pins $master]} {
          continue
        }
        if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
          set best $candidate
        }
      }
    }
    if {$best ne ""} {
      return [$best getName]
    }
    # The update leaves no drive of the hold delay cells (HB1 to HB4), so
    # they become plain buffers and the hold repair adds what delay is lost.
    if {[string match HB* $gate] && [legal BUFx2_ASAP7_75t_$flavour]
        && [pins [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]] eq [pins $master]} {
      return BUFx2_ASAP7_75t_$flavour
    }
  }
  return ""
}

set replaced [dict create]
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $banned $name]} {
    continue
  }
  set new [::davos::eco::twin $master]
  if {$new eq ""} {
    error "eco: no legal cell for [$inst getName] ($name)"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  dict incr replaced "[dict get $banned $name] $name -> $new"
  lappend names [$inst getName]
}
dict for {swap count} $replaced {
  utl::info FLW 830 "ECO: $count x $swap"
}
utl::info FLW 831 "ECO: [llength $names] banned cells replaced."

set stream [open $::env(RESULTS_DIR)/6_0_replaced.txt w]
puts $stream [join $names \n]
close $stream
write_db $::env(RESULTS_DIR)/6_0_replaced.odb

# ----------------------------------------------------------------------------
# Updated parasitics
# ----------------------------------------------------------------------------
# The frozen wires extracted with the updated rules, after the database is
# written: extraction rewrites the wires that it reads (their encoding fell
# from 5,558,473 to 2,542,344 entries on r13's frozen database), and a
# detailed route that kept such wires met 923,356 violations in its first
# pass (run r14). One set of rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_updated.spef
