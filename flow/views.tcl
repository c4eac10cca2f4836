# ============================================================================
# views.tcl  One hand-off view of a finished database
# ============================================================================
# Each view is written in a session of its own, so that a timing model sees
# the Liberty of its corner alone. With several corners loaded, every model
# gets the slow corner's clock-to-output.
set job    $::env(VIEW_JOB)
set out    $::env(VIEW_OUT)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {$job ne "abstract"} {
  foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
  }
}
read_db $::env(VIEW_ODB)
set block  [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$job eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: wrote $out/$design.lef"
  exit
}

# ----------------------------------------------------------------------------
# Liberty of every cell
# ----------------------------------------------------------------------------
# A master with signal pins and no Liberty cell would leave its arcs out of
# the model, as a banned cell would on the updated kit.
set unmodelled {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unmodelled $master
  }
}
if {[llength $unmodelled]} {
  error "views: no Liberty at $corner for [llength $unmodelled] masters: [lrange $unmodelled 0 9]"
}

# ----------------------------------------------------------------------------
# Parasitics of the corner
# ----------------------------------------------------------------------------
# A SPEF from another database leaves nets unannotated, which stops the run.
# Only a driver whose net has no load, such as a spare macro output, may
# stay unannotated.
read_spef $::env(VIEW_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  error "views: parasitic annotation report not understood"
}
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  # An input port's net carries the port's name; one not found counts as
  # loaded.
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  set loads [expr {$net eq "" ? 1 :
    [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "views: [llength $loaded] loaded and $unloaded unloaded drivers without parasitics"
if {[llength $loaded]} {
  error "views: $::env(VIEW_SPEF) leaves [llength $loaded] loaded drivers unannotated: [lrange $loaded 0 9]"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The committed constraints are read as sign-off reads them, with the tree
# built and DAVOS_FLOW unset.
set ::clock_tree_built 1
if {$job eq "constraints"} {
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $out/${design}_$::env(VIEW_MODE).sdc
  puts "views: wrote $out/${design}_$::env(VIEW_MODE).sdc"
  exit
}

# write_timing_model counts the delay of an input's driving cell into each
# arc of that input, and the clock port's into every arc of the model. The
# chip's own drivers are timed into the pin capacitance at the top, so the
# model is read with every input ideal at its pin.
foreach command {set_driving_cell set_input_transition} {
  rename ::$command ::views_$command
  proc ::$command {args} {}
}
read_sdc $::env(VIEW_SDC)
foreach command {set_driving_cell set_input_transition} {
  rename ::$command {}
  rename ::views_$command ::$command
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "views: wrote $out/${design}_$corner.lib"
