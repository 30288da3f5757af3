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
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_budgets.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/layer_rc.tcl
# With 15 ps of hold margin at global route, four SRAM write-data pins
# missed hold by up to 6.5 ps at FF once extracted.
export HOLD_SLACK_MARGIN     ?= 25

# The sign-off run reports timing, power and the layout itself, so the
# flow's own metrics reports are left out (about two minutes a stage).
export SKIP_REPORT_METRICS    = 1
