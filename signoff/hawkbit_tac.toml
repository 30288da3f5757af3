# ----------------------------------------------------------------------
# hawkbit_tac.toml : sign-off configuration of the implementation
# ----------------------------------------------------------------------

include = "signoff/hawkbit_tac.limits.toml"
design  = "design.json"

related_clocks = [["clk", "csr_clk"]]

[files]
synth = "build/hawkbit_tac/results/asap7/hawkbit_tac/base/1_2_yosys.v"
odb   = "build/hawkbit_tac/results/asap7/hawkbit_tac/base/6_final.odb"
gds   = "build/hawkbit_tac/results/asap7/hawkbit_tac/base/6_final.gds"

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
