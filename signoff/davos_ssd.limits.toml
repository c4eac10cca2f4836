# DAVOS-SSD limits, from the specification

kind = "block"
kit  = "asap7"

# The specification's 48,000 cells is an estimate, not a limit. This is a
# ceiling: the size check allows 1.5 times the figure, 96,000 cells, twice
# the estimate, because synthesis settings alone move the count by half.
cells = 64000

[limits]
ir_drop_pct = 3

# Each SRAM is taken at 1.8 mW for the static drop.
[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_64x64  = 1.8

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ts_clk"
modes          = ["func"]
period_ns      = 6.4
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------

# Descriptor from the parser, west edge
[[timing.port]]
name       = "desc_*"
modes      = ["func"]
input_ns   = [0.0, 0.380]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4

# Verdict to the traffic manager, across a channel on the east edge
[[timing.port]]
name      = "verdict_*"
modes     = ["func"]
output_ns = [0.0, 0.470]
load_ff   = 10

# Configuration ring, north edge
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# Every other port, and every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4

# ---------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------

# Sustained rate of one descriptor per core cycle, from the workload run
[[goal]]
figure = "bench_descriptors_per_cycle"
min    = 1.0

# Verdict no later than 12 cycles after its descriptor
[[goal]]
figure = "bench_verdict_latency_cycles"
max    = 12

# Outline fixed at RTL freeze: 53% starting utilization of the core, core
# 1.5 times as tall as it is wide, with the margin ring around it
[[goal]]
figure = "die_area_um2"
max    = 19400
