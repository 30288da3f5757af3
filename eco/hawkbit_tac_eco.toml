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
reason = "the ECO adds cells in free sites and keeps every cell, pin and port of release 1.3"

# ----------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

# cells that the patch netlist and the script give (eco/erase_count.tcl):
# 15 registers, 129 cone cells, 15 read terms, 14 OR inputs, the ID bit-1
# term; no hold buffer and, with the cofactor rewire, no cell for ID bit 0
[[goal]]
figure = "cells_added"
max    = 174

# the script touches 224 nets (50 of release 1.3 lose their wires, the
# rest are new); the first ECO run's detailed route moved 163 neighbours
# of release 1.3 besides, which bounds the figure at 387
[[goal]]
figure = "nets_rerouted"
max    = 387
