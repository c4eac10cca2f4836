# ============================================================================
# parasitics.tcl  Layer and wire RC for estimates and power analysis
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, and the IR analysis stops on
# the power straps there (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and up, so it is estimated with the RC of M5 (19 ohm/um).
set_wire_rc -clock -layer M5
