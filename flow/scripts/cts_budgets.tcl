# ======================================================================
# cts_budgets.tcl : port budgets from the built tree, then repair
# ======================================================================

# The port delays count from the mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(TAC_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
