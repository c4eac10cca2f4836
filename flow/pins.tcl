# ============================================================================
# pins.tcl  Block pins placed from the committed pin order file
# ============================================================================
# Runs in the floorplan stage right after the rows and tracks exist. Every
# pin is placed here, so the placement stage finds them all placed. The
# order below is computed from the floorplan plan and must equal the
# committed file, which the integration uses; DAVOS_PIN_ORDER_WRITE=1
# writes the file again instead.
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
lassign [dict get $::davos::plan die]  die_x0 die_y0 die_x1 die_y1
lassign [dict get $::davos::plan core] core_x0 core_y0 core_x1 core_y1
set edges [dict get $::davos::plan edges]

# Bus bits in index order, buses in the order given.
proc ::davos::ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend found $name
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread the pins evenly from first to last along one edge.
set order {}
set sizes [dict create]
proc ::davos::place_row {edge layer names first last} {
  upvar order order sizes sizes
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set position [expr {round(($first + $index * $step) / 0.048) * 0.048}]
    switch -- $edge {
      west  { set location [list $die_x0 $position] }
      east  { set location [list $die_x1 $position] }
      south { set location [list $position $die_y0] }
      north { set location [list $position $die_y1] }
    }
    dict set sizes $name [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
    lappend order [list $edge [expr {[llength $order] + 1}] $name $layer \
      {*}[lmap value $location {format %.3f $value}]]
    incr index
  }
}

# ----------------------------------------------------------------------------
# West: descriptor
# ----------------------------------------------------------------------------
# Over the height of the filter stack, where the pair hash units sit.
lassign [dict get $::davos::plan stack] stack_y0 stack_y1
set names [::davos::ports {desc_valid desc_src* desc_dst* desc_dport* desc_tag* desc_ready}]
::davos::place_row west M4 $names $stack_y1 $stack_y0

# ----------------------------------------------------------------------------
# East: verdict
# ----------------------------------------------------------------------------
# South of the watch macros, next to the verdict registers of region C.
set top [expr {[dict get $::davos::plan east_bottom] - 2.0}]
set names [::davos::ports {verdict_valid verdict_data*}]
::davos::place_row east M4 $names $top [expr {$top - 0.384 * ([llength $names] - 1)}]

# ----------------------------------------------------------------------------
# North: configuration ring
# ----------------------------------------------------------------------------
# Over region C, inputs west of outputs, as the flits pass through the node.
lassign [dict get $edges C] c_x0 c_x1
set names [::davos::ports {ring_in_valid ring_in_last ring_in_data* ring_out_valid ring_out_last ring_out_data*}]
::davos::place_row north M5 $names [expr {$c_x0 + 1.0}] [expr {$core_x1 - 1.0}]

# ----------------------------------------------------------------------------
# South: clocks, resets and test
# ----------------------------------------------------------------------------
# core_clk at the middle of the edge, the rest in pairs beside it.
set middle [expr {($core_x0 + $core_x1) / 2.0}]
::davos::place_row south M5 core_clk $middle $middle
::davos::place_row south M5 {core_rst_n scan_en} [expr {$middle - 3.0}] [expr {$middle - 1.5}]
::davos::place_row south M5 {ts_clk ts_rst_n scan_mode} [expr {$middle + 1.5}] [expr {$middle + 4.5}]
::davos::place_row south M5 [::davos::ports scan_in*] [expr {$core_x0 + 8.0}] [expr {$middle - 8.0}]
::davos::place_row south M5 [::davos::ports scan_out*] [expr {$middle + 8.0}] [expr {$core_x1 - 8.0}]

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact -index 2 $order [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "davos: pins without a place: $missing"
}

set header "edge,order,pin,layer,x_um,y_um"
set pin_file $::env(PROJECT_DIR)/constraints/pin_order.csv
if {[info exists ::env(DAVOS_PIN_ORDER_WRITE)] && $::env(DAVOS_PIN_ORDER_WRITE)} {
  set stream [open $pin_file w]
  puts $stream "# generated by flow/pins.tcl (DAVOS_PIN_ORDER_WRITE=1 make floorplan)"
  puts $stream $header
  foreach entry $order {
    puts $stream [join $entry ,]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Placement from the committed file
# ----------------------------------------------------------------------------
set stream [open $pin_file]
set committed {}
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match "#*" $line] || $line eq $header} {
    continue
  }
  lappend committed [split $line ,]
}
close $stream
if {$committed ne $order} {
  error "davos: the floorplan's pin order differs from $pin_file"
}
foreach entry $committed {
  lassign $entry edge index name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $sizes $name] \
    -force_to_die_boundary
}
file copy -force $pin_file $::davos::pin_file
puts "davos: [llength $committed] pins placed from $pin_file"
