# ======================================================================
# stages.mk : ORFS settings of hawkbit_tac from the clock tree onwards
# ======================================================================

# ----------------------------------------------------------------------
# Clock tree and later stages
# ----------------------------------------------------------------------

# The tree is built of LVT buffers on M5-like wires (cts_prepare.tcl),
# with the SRAM clock pins hung on its register leaves afterwards. Port
# budgets follow the built tree, so timing repair waits for the SDC to be
# read again (cts_budgets.tcl).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_prepare.tcl
export TAC_SRAM_CLOCK_LEVELS  = 2
export TAC_ERASURE_CLOCK_DELAY = 30
# The lanes' point copies launch this much later than the tree gives, so
# that lane_s0 (a copy and a compare, 310 ps above zero slack on a trial
# tree) comes into the band and rs_s12 gains the same.
export TAC_BROADCAST_CLOCK_DELAY = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_budgets.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/layer_rc.tcl

# After the tree the floor is set 20 ps above the placement's, because
# the routed top of release-1 was 286.4 ps and the top moves below stop
# near 260 ps. Cells only in the cones of a stage above the top go back
# to RVT and smaller drives, down to the top at most.
export TAC_CTS_BAND_FLOOR          ?= 140
export TAC_BAND_TOP                ?= 260

# The platform keeps the fractional drives (xp33, xp5, xp67) from repair.
# A top move may use them, because it only slows a path with slack to
# spare: LVT to RVT alone took sl_s8 from 347.9 to 290.7 ps on a trial
# tree database, and with them to 278.6 ps.
export TAC_VT_TOP_ALLOWED          ?= *xp*_ASAP7*

# Top moves take every cell of a high stage's cones whose own paths all
# keep the top. The mark compare feeds er_s12_early and the output word
# alike, so no cell of it lies in the cones of er_s13 alone.
export TAC_VT_TOP_CONE             ?= whole

# Recovery after the tree keeps every recovered path 10 ps above the
# band swap's floor, so it never takes back what the swap gave.
export TAC_CTS_RECOVER_FLOOR       ?= 150

# Hold margins cover the gap between the estimate at global route and the
# extracted FF timing of run final-1. That gap was at most 10.9 ps at the
# register data inputs and 6 ps on scan links within a clock leaf. Scan
# links between two leaves (12.3 ps), the SRAM inputs (23.4 ps) and paths
# from clk to csr_clk (21.9 ps) get margins of their own (cts_budgets.tcl).
export HOLD_SLACK_MARGIN           ?= 12
export TAC_SRAM_HOLD_MARGIN        ?= 25
export TAC_CSR_CAPTURE_HOLD_MARGIN ?= 25
export TAC_SCAN_LEAF_HOLD_MARGIN   ?= 20

# The timing ECO has a file of its own, so that its settings redo the
# ECO and not the tree.
include $(FLOW_DIR)/eco.mk

# The sign-off run reports timing, power and the layout itself, so the
# flow's own metrics reports are left out (about two minutes a stage).
export SKIP_REPORT_METRICS    = 1
