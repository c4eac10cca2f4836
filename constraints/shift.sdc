# ============================================================================
# shift.sdc  Scan shift mode of davos_ssd (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clocks at 10 ns from one source, so they are timed
# together and the chains may pass from one to the other.
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ts_clk   -period $shift_period [get_ports ts_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode hands the resets to the pins. scan_en is left free, so that its
# paths to the SE pin of every scan flop and the test enable of every clock
# gate are timed against its input budget. The functional paths are then
# timed too, at the shift period.
set_case_analysis 1 [get_ports scan_mode]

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
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ts   [at_mean_arrival ts_clk]

# ----------------------------------------------------------------------------
# core_clk: every port but the timestamp reset
# ----------------------------------------------------------------------------
set inputs [get_ports {desc_valid desc_src[*] desc_dst[*] desc_dport[*] desc_tag[*] ring_in_* core_rst_n scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core -max [expr {0.4 * $shift_period}] $inputs
set_input_delay  {*}$core -min 0                            $inputs
set_output_delay {*}$core -max [expr {0.4 * $shift_period}] [all_outputs]
set_output_delay {*}$core -min 0                            [all_outputs]

# ----------------------------------------------------------------------------
# ts_clk: timestamp reset
# ----------------------------------------------------------------------------
set_input_delay {*}$ts -max [expr {0.4 * $shift_period}] [get_ports ts_rst_n]
set_input_delay {*}$ts -min 0                            [get_ports ts_rst_n]

# ----------------------------------------------------------------------------
# Synchronizer inputs
# ----------------------------------------------------------------------------
# The reset pins and the tick toggle stay asynchronous to the flops that
# synchronize them, although the tester runs both clocks from one source.
# Each first stage's D is bounded by one shift period and has no hold check,
# as in the functional mode, because the second stage resolves the edge.
set core_reset_sync [get_pins -of_objects [get_cells *core_reset_sync*first_stage*] -filter "name == D"]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# ts_rst_n into its synchronizer: bounded, no hold check
set ts_reset_sync [get_pins -of_objects [get_cells *ts_reset_sync*first_stage*] -filter "name == D"]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports ts_rst_n] -to $ts_reset_sync
set_false_path -hold -from [get_ports ts_rst_n] -to $ts_reset_sync

# Tick toggle into its synchronizer: bounded, no hold check
set tick_sync [get_pins -of_objects [get_cells *tick_sync*first_stage*] -filter "name == D"]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ts_clk] -to $tick_sync
set_false_path -hold -from [get_clocks ts_clk] -to $tick_sync
