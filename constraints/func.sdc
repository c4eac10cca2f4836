# ============================================================================
# func.sdc  Functional mode of davos_ssd (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 943
set ts_period   6400

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ts_clk   -period $ts_period   [get_ports ts_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode off: the resets come from their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# The implementation flow (DAVOS_FLOW set) leaves scan_en free, so that its
# net to every scan flop gets a buffer tree and the scan paths get hold
# repair. Sign-off holds it at 0.
if {![info exists ::env(DAVOS_FLOW)]} {
  # Scan enable tied off: flops take D, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have typical Liberty only. Their setup and hold
# requirements both grow by the 10%, which hurts on either check.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late  -cell_delay 1.10 $register_files
set_timing_derate -early -cell_check 1.10 $register_files
set_timing_derate -late  -cell_check 1.10 $register_files

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports verdict_*]

# Port budgets count from the mean clock arrival at the registers: plain
# clocks before the tree, a reference register after it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ts   [at_mean_arrival ts_clk]

# ----------------------------------------------------------------------------
# core_clk: descriptor, west edge
# ----------------------------------------------------------------------------
set descriptor [get_ports {desc_valid desc_src[*] desc_dst[*] desc_dport[*] desc_tag[*]}]
set_input_delay  {*}$core -max 380 $descriptor
set_input_delay  {*}$core -min 0   $descriptor
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports desc_ready]
set_output_delay {*}$core -min 0                           [get_ports desc_ready]

# ----------------------------------------------------------------------------
# core_clk: verdict, east edge
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 470 [get_ports verdict_*]
set_output_delay {*}$core -min 0   [get_ports verdict_*]

# ----------------------------------------------------------------------------
# core_clk: configuration ring, north edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 425 [get_ports ring_in_*]
set_input_delay  {*}$core -min 0   [get_ports ring_in_*]
set_output_delay {*}$core -max 425 [get_ports ring_out_*]
set_output_delay {*}$core -min 0   [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# core_clk: reset and test pins, south edge
# ----------------------------------------------------------------------------
set south_inputs [get_ports {core_rst_n scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core -max [expr {0.4 * $core_period}] $south_inputs
set_input_delay  {*}$core -min 0                           $south_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0                           [get_ports scan_out[*]]

# core_rst_n is asynchronous and reaches only the first stage of its
# synchronizer. Its delay there is bounded by one core period and it has no
# hold check, because the second stage resolves a late or early edge.
set core_reset_sync [get_pins -of_objects [get_cells *core_reset_sync*first_stage*] -filter "name == D"]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# ----------------------------------------------------------------------------
# ts_clk: timestamp reset, south edge
# ----------------------------------------------------------------------------
set_input_delay {*}$ts -max [expr {0.4 * $ts_period}] [get_ports ts_rst_n]
set_input_delay {*}$ts -min 0                         [get_ports ts_rst_n]

# ts_rst_n is asynchronous and reaches only the first stage of its
# synchronizer: bounded by one ts_clk period, no hold check, as above.
set ts_reset_sync [get_pins -of_objects [get_cells *ts_reset_sync*first_stage*] -filter "name == D"]
set_max_delay $ts_period -ignore_clock_latency -from [get_ports ts_rst_n] -to $ts_reset_sync
set_false_path -hold -from [get_ports ts_rst_n] -to $ts_reset_sync

# ----------------------------------------------------------------------------
# ts_clk to core_clk: tick toggle
# ----------------------------------------------------------------------------
# The toggle is the only signal that crosses, one bit into a two-flop
# synchronizer. Its delay is bounded by one core period so that a change is
# sampled within two core edges; the hold check is meaningless between
# asynchronous clocks and is removed.
set tick_sync [get_pins -of_objects [get_cells *tick_sync*first_stage*] -filter "name == D"]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ts_clk] -to $tick_sync
set_false_path -hold -from [get_clocks ts_clk] -to $tick_sync

# ----------------------------------------------------------------------------
# Scan chains between the clocks
# ----------------------------------------------------------------------------
# scan_en is 0 here, so no scan input is sampled, but a chain that passes
# from one clock to the other still forms a path between them. It is bounded
# like the toggle, and its hold check is removed; shift mode times it with
# both clocks together. Before the scan swap there are no scan inputs.
set ts_scan_inputs   [get_pins -quiet -of_objects [all_registers -clock ts_clk]   -filter "name == SI"]
set core_scan_inputs [get_pins -quiet -of_objects [all_registers -clock core_clk] -filter "name == SI"]
if {[llength $ts_scan_inputs]} {
  # Chain from core_clk into ts_clk: bounded, no hold check while scan_en is 0
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ts_scan_inputs
  set_false_path -hold -from [get_clocks core_clk] -to $ts_scan_inputs
}
if {[llength $core_scan_inputs]} {
  # Chain from ts_clk into core_clk: bounded, no hold check while scan_en is 0
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ts_clk] -to $core_scan_inputs
  set_false_path -hold -from [get_clocks ts_clk] -to $core_scan_inputs
}

# ----------------------------------------------------------------------------
# Scan enable in the implementation flow
# ----------------------------------------------------------------------------
if {[info exists ::env(DAVOS_FLOW)]} {
  # scan_en changes only between shift and capture, and sign-off's shift
  # mode times its setup at 10 ns. The flow times this mode only, at the
  # core period, so it checks the hold of scan_en alone.
  set_false_path -setup -from [get_ports scan_en]
}
