# ============================================================================
# synth.tcl  Yosys synthesis of davos_ssd with the units kept apart
# ============================================================================
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Source locations name the checkout's folder. They go, so that the netlist
# depends on the design alone and not on where it was checked out.
attrmap -remove src
attrmap -modattr -remove src

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------
# Each unit of the specification stays a module, so that its cells carry its
# instance name into placement. The wrappers (macro, clock gate, synchronizer)
# fold into the unit that holds them.
set units {ingress hash_unit filter_bank sketch_row promote watch_table report_fifo ring_node epoch_timer}

# Specialized modules are named after their base module and instance path.
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit ${unit}\$*
}

# The clock gates are instantiated kit cells and must survive as they are.
setattr -set keep 1 t:ICG*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$extra_map
flatten
synth -top $::env(DESIGN_NAME) -run fine: -noabc {*}$extra_map
chformal -remove
delete t:\$print
opt -purge

# Registers take the name of the signal they drive.
yosys rename -wire

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_EXTRA_DONT_USE)] {
  lappend dont_use -dont_use $cell
}

# Flops come from the LVT library alone; DFFHQx4 is on the dont-use list
# because it has no scan twin.
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}
set constr $::env(OBJECTS_DIR)/abc.constr
set stream [open $constr w]
puts $stream "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $stream "set_load $::env(ABC_LOAD_IN_FF)"
close $stream
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty -top $::env(DESIGN_NAME)
check -assert -mapped

# Unit of each instance of the top, read by the floorplan.
set stream [open $::env(RESULTS_DIR)/synth_units.tsv w]
foreach unit $units {
  set found [tee -q -s result.string select -list $::env(DESIGN_NAME)/t:$unit $::env(DESIGN_NAME)/t:${unit}\$*]
  foreach path [split [string trim $found] "\n"] {
    if { $path ne "" } {
      puts $stream "[string range $path [expr {[string first / $path] + 1}] end]\t$unit"
    }
  }
}
close $stream

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Written flat, with each cell named under its unit instance as OpenROAD
# would name it, so that the floorplan and the scan swap find them.
# The passes after mapping leave the same cells in an order that differed
# between two checkouts of one commit, and the enumeration below names
# cells in that order; sorted by name first, the netlist is the same
# wherever it is built. The mapping passes added source locations of the
# techmap library, which go too.
sort
attrmap -remove src
yosys rename -enumerate -pattern _%_
setattr -mod -unset keep_hierarchy
scratchpad -set flatten.separator /
flatten
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
