# ----------------------------------------------------------------------
# hawkbit_tac.toml : sign-off configuration of the implementation
# ----------------------------------------------------------------------

include = ["signoff/hawkbit_tac.limits.toml", "signoff/hawkbit_tac.common.toml"]
design  = "design.json"

related_clocks = [["clk", "csr_clk"]]

[files]
synth = "build/hawkbit_tac/results/asap7/hawkbit_tac/base/1_2_yosys.v"
odb   = "build/hawkbit_tac/results/asap7/hawkbit_tac/base/6_final.odb"
gds   = "build/hawkbit_tac/results/asap7/hawkbit_tac/base/6_final.gds"
