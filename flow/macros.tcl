# ============================================================================
# macros.tcl  Register-file columns and channel blockages
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
::davos::load_plan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro R0, pins west towards the logic that drives and captures them.
set placed {}
foreach entry [dict get $::davos::plan macros] {
  lassign $entry name master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "davos: macro $name of the plan is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "davos: $name is a [[$inst getMaster] getName], the plan has $master"
  }
  $inst setOrient R0
  $inst setLocation [::davos::dbu $x] [::davos::dbu $y]
  $inst setPlacementStatus FIRM
  lappend placed $name
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "davos: macro [$inst getName] has no place in the plan"
  }
}
puts "davos: [llength $placed] macros placed"

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The channels between stacked banks carry east-west wires past the column.
# Soft blockages keep the global placer from filling them, while buffers can
# still be legalized there.
foreach channel [dict get $::davos::plan channels] {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [::davos::dbu $x0] [::davos::dbu $y0] [::davos::dbu $x1] [::davos::dbu $y1]]
  $blockage setSoft
}
puts "davos: [llength [dict get $::davos::plan channels]] channel blockages"
