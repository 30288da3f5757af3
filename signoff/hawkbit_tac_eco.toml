# ----------------------------------------------------------------------
# hawkbit_tac_eco.toml : sign-off of the erasure-count ECO
# ----------------------------------------------------------------------

include = ["signoff/hawkbit_tac.limits.toml", "signoff/hawkbit_tac.common.toml"]
design  = "eco/design.json"

related_clocks = [["clk", "csr_clk"]]

# The reference for equivalence is the patched RTL synthesized with the
# settings of release 1.3.
[files]
synth = "build/hawkbit_tac_eco/results/asap7/hawkbit_tac/base/1_2_yosys.v"
odb   = "build/hawkbit_tac_eco/results/asap7/hawkbit_tac/base/6_final.odb"
gds   = "build/hawkbit_tac_eco/results/asap7/hawkbit_tac/base/6_final.gds"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------

[frozen]
start  = "build/hawkbit_tac/results/asap7/hawkbit_tac/base/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "ports"]
except = ["FILLER*"]
reason = "filler cells are taken out where the new cells go and the gaps are filled again"

# ----------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0
