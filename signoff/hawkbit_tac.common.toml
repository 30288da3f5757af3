# ----------------------------------------------------------------------
# hawkbit_tac.common.toml : settings shared by the block and its ECO
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan and are stitched after placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Both resets are asynchronous at the pins. In func each reaches only the
# two stages of its own synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2"]
modes  = ["func"]
reason = "core reset pin, released through its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["csr_rst_n"]
to     = ["u_csr_reset.sync_stage1", "u_csr_reset.sync_stage2"]
modes  = ["func"]
reason = "register reset pin, released through its two-stage synchronizer on csr_clk"

# scan_mode replaces the synchronized resets by the raw pins, so in test
# modes they reach every register and the tester owns their timing.
[[crossing]]
scheme = "other"
from   = ["rst_n", "csr_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses both synchronizers and the tester drives the reset pins"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["csr_bresp[0]", "csr_rresp"]
reason = "AXI4-Lite answers only OKAY and SLVERR on writes and always OKAY on reads, so these bits are tied low"

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are word aligned and the two low address bits are ignored"
