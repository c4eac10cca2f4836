# =============================================================================
# davos_ssd.common.toml  Modes, macros, crossings and scan of davos_ssd
# =============================================================================
patience = 4

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["epoch/tick_sync.d*"]
reason = "the tick toggle of the ts_clk domain, one bit, through sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ts_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ts_rst_n"]
modes  = ["shift"]
reason = "scan mode hands the resets to the pins, which the tester drives with the shift clocks from one source; the shift mode times them as core_clk and ts_clk inputs, and with scan_en free their paths to every flop and clock gate are seen"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ts_clk to core_clk registers"
