# ============================================================================
# clock_insertion.tcl  Clock insertion delay at SS, cap and core mean
# ============================================================================

set mean_minimum_ps 330.0
set maximum_ps 350.0
set mean_clock core_clk

proc finish {verdict message} {
  puts "clock_insertion: $verdict $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Design, SS Liberty and parasitics
# ----------------------------------------------------------------------------
if {![info exists ::env(LAYOUT)] || ![file isfile $::env(LAYOUT)]} {
  finish FAIL "missing layout (LAYOUT=file.odb, with SPEF=file.spef or PARASITICS=rc.tcl)"
}
# KIT_PLATFORM names an updated kit, which has no SLVT sequential library.
set kit $::env(FLOW_HOME)/platforms/asap7
set sequential_vts {RVT LVT SLVT}
if {[info exists ::env(KIT_PLATFORM)] && $::env(KIT_PLATFORM) ne ""} {
  set kit $::env(KIT_PLATFORM)
  set sequential_vts {RVT LVT}
}
if {[file extension $::env(LAYOUT)] eq ".def"} {
  foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a
               asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $kit/lef/$lef.lef
  }
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach vt [expr {$family eq "SEQ" ? $sequential_vts : {RVT LVT SLVT}}] {
    set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
    if {[llength $files] != 1} {
      finish FAIL "no single SS Liberty for $family $vt"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib

# Clocks at their ports, driven like every other input
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ts_clk -period 6400 [get_ports ts_clk]
set_clock_groups -asynchronous -group core_clk -group ts_clk
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ts_clk}]
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} {
    finish FAIL "missing parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  set rc [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$kit/setRC.tcl"}]
  if {![file isfile $rc]} {
    finish FAIL "missing RC script $rc"
  }
  set ::env(PLATFORM_DIR) $kit
  source $rc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Sinks: register clock pins and every clock pin of a macro
# ----------------------------------------------------------------------------
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
}
if {[llength $sinks] == 0} {
  finish FAIL "no clock sinks found"
}

set outside 0
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || ![string is double -strict $arrival]} {
    incr unclocked
    puts "  [get_full_name $pin] has no clock arrival"
    continue
  }
  foreach clock $clocks {
    lappend arrivals([get_name $clock]) [list $arrival [get_full_name $pin]]
  }
  if {$arrival > $maximum_ps} {
    incr outside
    if {$outside <= 10} {
      puts [format "  %-60s %7.1f ps" [get_full_name $pin] $arrival]
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
puts "parasitics                               $parasitics"
puts [format "%-40s %d" clock_sinks [llength $sinks]]
set every {}
foreach clock [lsort [array names arrivals]] {
  set sorted [lsort -real -index 0 $arrivals($clock)]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  lappend every $early $late
  puts [format "%-40s %d" ${clock}_sinks [llength $sorted]]
  puts [format "%-40s %-14.1f %s" ${clock}_insertion_min_ps $early $early_pin]
  puts [format "%-40s %-14.1f %s" ${clock}_insertion_max_ps $late $late_pin]
  puts [format "%-40s %.1f" ${clock}_skew_ps [expr {$late - $early}]]
}
set every [lsort -real $every]
puts [format "%-40s %-14.1f" clock_insertion_min_ps [lindex $every 0]]
puts [format "%-40s %-14.1f at most %.0f" clock_insertion_max_ps [lindex $every end] $maximum_ps]
puts [format "%-40s %d" sinks_over_cap $outside]
set mean_ps 0.0
if {[info exists arrivals($mean_clock)]} {
  set total 0.0
  foreach entry $arrivals($mean_clock) {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean_ps [expr {$total / [llength $arrivals($mean_clock)]}]
}
puts [format "%-40s %-14.1f at least %.0f" ${mean_clock}_insertion_mean_ps $mean_ps $mean_minimum_ps]
report_clock_skew -setup -digits 1

if {$unclocked > 0} {
  finish FAIL "$unclocked sinks have no clock arrival"
}
if {![info exists arrivals($mean_clock)]} {
  finish FAIL "no sink of $mean_clock"
}
set misses {}
if {$outside > 0} {
  lappend misses "$outside sinks over $maximum_ps ps"
}
if {$mean_ps < $mean_minimum_ps} {
  lappend misses [format "$mean_clock mean %.1f ps under %.0f ps" $mean_ps $mean_minimum_ps]
}
if {[llength $misses] > 0} {
  finish FAIL [join $misses ", "]
}
finish PASS [format "%d sinks at most %.0f ps, $mean_clock mean %.1f ps" [llength $sinks] $maximum_ps $mean_ps]
