# ============================================================================
# region_sizing.tcl  Core outline, macro columns and logic regions
# ============================================================================
# Sized from the synthesized netlist: the core from all cell and macro area,
# each logic region from the cells of its own units. The result is left in
# ::davos::plan and written to the build for the later floorplan steps.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Units and regions
# ----------------------------------------------------------------------------
# Region of each unit, west to east along the data flow. Pair hash units sit
# beside the filter banks, source hash units beside the sketch rows. Cells of
# the top level (verdict registers, reset synchronizers) go to region C.
set region_of {
  ingress     A
  filter_bank A
  sketch_row  B
  promote     B
  watch_table C
  report_fifo C
  ring_node   C
  epoch_timer C
}

set unit_of [dict create]
set stream [open $::davos::units_file r]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] instance unit
  dict set unit_of [string map {\\ {}} $instance] $unit
}
close $stream

proc ::davos::unit_instance {name} {
  set name [string map {\\ {}} $name]
  set slash [string first / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc ::davos::region_of_instance {instance unit region_of} {
  if {$unit eq "hash_unit"} {
    return [expr {[string match -nocase *pair* $instance] ? "A" : "B"}]
  }
  if {[dict exists $region_of $unit]} {
    return [dict get $region_of $unit]
  }
  return C
}

# ----------------------------------------------------------------------------
# Cell area by region
# ----------------------------------------------------------------------------
# The core follows the synthesized area. The regions hold the cells as they
# will be placed, so each flop counts with the area of its scan twin.
proc ::davos::placed_area {master} {
  set area [expr {[::davos::microns [$master getWidth]] * [::davos::microns [$master getHeight]]}]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set area [expr {[::davos::microns [$twin getWidth]] * [::davos::microns [$twin getHeight]]}]
    }
  }
  return $area
}

set synthesized 0.0
set area      [dict create A 0.0 B 0.0 C 0.0]
set count     [dict create A 0 B 0 C 0]
set unit_area [dict create]
set macros    {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[::davos::microns [$master getWidth]] * [::davos::microns [$master getHeight]]}]
  set instance [::davos::unit_instance [$inst getName]]
  set unit [expr {[dict exists $unit_of $instance] ? [dict get $unit_of $instance] : "top"}]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] [$master getName] $unit $instance]
    set macro_area [expr {$macro_area + $inst_area}]
    continue
  }
  set synthesized [expr {$synthesized + $inst_area}]
  set placed_area [::davos::placed_area $master]
  set region [::davos::region_of_instance $instance $unit $region_of]
  dict set area $region [expr {[dict get $area $region] + $placed_area}]
  dict incr count $region
  set key [expr {$unit eq "hash_unit" ? "hash_unit ($region)" : $unit}]
  dict set unit_area $key [expr {([dict exists $unit_area $key] ? [dict get $unit_area $key] : 0.0) + $placed_area}]
}
set cell_area [expr {[dict get $area A] + [dict get $area B] + [dict get $area C]}]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [::davos::microns [$site getWidth]]
set row_height [::davos::microns [$site getHeight]]

# Macro origins and pins sit on the 48 nm grid of the M4 and M5 tracks.
set track 0.048

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set core_area   [expr {($synthesized + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]

# The die margin holds the pins and the outer straps; it is a whole number of
# rows and of 48 nm tracks.
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set stacks [dict create filter {} sketch {} east_fifo {} east_watch {}]
foreach macro $macros {
  lassign $macro name master unit instance
  switch -- $unit {
    filter_bank { dict lappend stacks filter [list $instance $name $master] }
    sketch_row  { dict lappend stacks sketch [list $instance $name $master] }
    report_fifo { dict lappend stacks east_fifo [list $instance $name $master] }
    watch_table { dict lappend stacks east_watch [list $name $name $master] }
    default     { error "davos: macro $name ($master) belongs to no known unit" }
  }
}
foreach stack [dict keys $stacks] {
  dict set stacks $stack [lsort -dictionary -index 0 [dict get $stacks $stack]]
}
if {[llength [dict get $stacks filter]] != [llength [dict get $stacks sketch]]} {
  error "davos: [llength [dict get $stacks filter]] filter banks against [llength [dict get $stacks sketch]] sketch rows"
}

proc ::davos::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [::davos::microns [$master getWidth]] [::davos::microns [$master getHeight]]]
}

set depth [llength [dict get $stacks filter]]
lassign [::davos::master_size [lindex [dict get $stacks filter] 0 2]] bank_width bank_height
set column_width [expr {$halo_x + $bank_width + $halo_x}]
lassign [::davos::master_size [lindex [dict get $stacks east_watch] 0 2]] east_width east_height
set east_column [expr {$halo_x + $east_width}]

if {$depth * $bank_height > $core_height} {
  error "davos: a stack of $depth banks ([expr {$depth * $bank_height}] um) is taller than the core ($core_height um); split the columns"
}

# ----------------------------------------------------------------------------
# Logic regions
# ----------------------------------------------------------------------------
# Each region is as wide as its cells need at one common local density,
# never under the minimum width. The density that fills the core is found
# with the clamped regions set aside.
set logic_width [expr {$core_width - 2 * $column_width - $east_column}]
set min_width   $::env(REGION_MIN_WIDTH)
set clamped     {}
while 1 {
  set free_width [expr {$logic_width - $min_width * [llength $clamped]}]
  set free_area 0.0
  foreach region {A B C} {
    if {$region ni $clamped} {
      set free_area [expr {$free_area + [dict get $area $region]}]
    }
  }
  set density [expr {$free_area / ($free_width * $core_height)}]
  set changed 0
  foreach region {A B C} {
    if {$region ni $clamped && [dict get $area $region] / ($density * $core_height) < $min_width} {
      lappend clamped $region
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

set widths [dict create]
foreach region {A B C} {
  if {$region in $clamped} {
    dict set widths $region $min_width
  } else {
    dict set widths $region [expr {[dict get $area $region] / ($density * $core_height)}]
  }
}

# Column edges fall on the 48 nm grid of the M5 tracks; region C takes the
# rounding.
set x $core_x0
set edges [dict create]
foreach {name width} [list A [dict get $widths A] filter $column_width B [dict get $widths B] sketch $column_width] {
  set x1 [::davos::snap [expr {$x + $width}] $track]
  dict set edges $name [list $x $x1]
  set x $x1
}
# The east column is flush with the core edge, which lies on the site grid,
# so its macros sit on the 1 nm grid there; their pins still face M4 tracks.
set east_x0 [expr {round(($core_x1 - $east_width) * 1000) / 1000.0}]
dict set edges C    [list $x [expr {$east_x0 - $halo_x}]]
dict set edges east [list [expr {$east_x0 - $halo_x}] $core_x1]

# ----------------------------------------------------------------------------
# Macro places
# ----------------------------------------------------------------------------
# Filter bank b and sketch row b share a height. The stacks are centred, with
# equal channels between the banks and at both ends.
set placements {}
set channels   {}
set gap [::davos::snap [expr {($core_height - $depth * $bank_height) / ($depth + 1)}] $track]
set stack_y0 [::davos::snap [expr {$core_y0 + ($core_height - $depth * $bank_height - ($depth - 1) * $gap) / 2.0}] $track]
foreach stack {filter sketch} {
  set column_x [expr {[lindex [dict get $edges $stack] 0] + $halo_x}]
  set column_x [expr {ceil($column_x / $track - 1e-6) * $track}]
  set index 0
  foreach entry [dict get $stacks $stack] {
    lassign $entry instance name master
    set y [expr {$stack_y0 + $index * ($bank_height + $gap)}]
    lappend placements [list $name $master $column_x $y]
    if {$index > 0} {
      lappend channels [list [expr {$column_x - $halo_x}] [expr {$y - $gap}] [expr {$column_x + $bank_width + $halo_x}] $y]
    }
    incr index
  }
}

# East column: the report FIFO flush with the north edge, the watch macros
# (tag high, tag low, state) abutting below it, two keep-outs apart.
set y [::davos::snap [expr {$core_y1 - $east_height}] $track]
set east_gap [expr {ceil(2 * $halo_y / $track) * $track}]
foreach entry [concat [dict get $stacks east_fifo] [dict get $stacks east_watch]] {
  lassign $entry instance name master
  lassign [::davos::master_size $master] width height
  set y [::davos::snap [expr {$y + $east_height - $height}] $track]
  lappend placements [list $name $master $east_x0 $y]
  set east_bottom $y
  set y [expr {$y - $east_gap - $east_height}]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set ::davos::plan [dict create \
  die         [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  core        [list $core_x0 $core_y0 $core_x1 $core_y1] \
  edges       $edges \
  macros      $placements \
  channels    $channels \
  stack       [list $stack_y0 [expr {$stack_y0 + $depth * $bank_height + ($depth - 1) * $gap}]] \
  east_bottom $east_bottom \
  area        $area \
  count       $count \
  unit_area   $unit_area \
  density     $density]

set stream [open $::davos::plan_file w]
puts $stream "# generated by flow/region_sizing.tcl; do not edit"
puts $stream [list set ::davos::plan $::davos::plan]
close $stream

puts "davos: cells [format %.1f $synthesized] um2 synthesized, [format %.1f $cell_area] um2 with scan flops, macros [format %.1f $macro_area] um2"
puts "davos: core [format {%.3f x %.3f} $core_width $core_height] um at $::env(FLOORPLAN_UTILIZATION)%"
foreach region {A B C} {
  lassign [dict get $edges $region] x0 x1
  puts [format "davos: region %s  %6.2f um wide, %9.1f um2 in %6d cells" $region [expr {$x1 - $x0}] [dict get $area $region] [dict get $count $region]]
}
puts [format "davos: local density %.1f%% (target %s%%), clamped: %s" [expr {100 * $density}] $::env(REGION_DENSITY) [expr {$clamped eq "" ? "none" : $clamped}]]
foreach key [lsort [dict keys $unit_area]] {
  puts [format "davos: unit %-18s %9.1f um2" $key [dict get $unit_area $key]]
}
