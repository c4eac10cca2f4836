# ============================================================================
# clock.tcl  Clock tree settings ahead of tree synthesis
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl

# Clock wires are estimated on M5, where the tree's trunks are routed.
set_wire_rc -clock -layer M5
