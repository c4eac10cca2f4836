# ============================================================================
# clock.tcl  Clock tree settings ahead of tree synthesis
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

# Clock wires are estimated on M5, where the tree's trunks are routed.
set_wire_rc -clock -layer M5

# The register file clock pins leave the clock net here, and post_cts.tcl
# hangs them on the register tree once it is built.
::davos::clock::detach_macro_pins core_clk
