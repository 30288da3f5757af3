# ======================================================================
# place_repair.tcl : setup repair ahead of detailed placement
# ======================================================================

# Hold is left to the clock-tree stage, where the tree's skew is known.
# Placement parasitics read up to 30 ps better than global routing did,
# so setup is repaired with that margin.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
  -setup_margin $::env(TAC_PLACE_SETUP_MARGIN) -verbose
report_tns
report_wns

global_connect
