# ======================================================================
# scan_sdf.tcl : shift-mode SDF of the routed design, one corner
# ======================================================================

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

set corner $::env(SCAN_CORNER)
foreach library $::env(SCAN_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SCAN_ODB)

# The extraction names its divider in the header, and the netlist's
# escaped names hold dots, so the divider is taken from the file.
set spef $::env(SCAN_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation -report_unannotated

# ----------------------------------------------------------------------
# Shift constraints
# ----------------------------------------------------------------------

# The port budgets measure the mean clock arrival, which needs the trees
# propagated before the SDC is read.
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE)   shift
source $::env(SCAN_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# ----------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------

report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -format end
write_sdf -divider . -digits 4 -no_timestamp $::env(SCAN_SDF)
puts "Scan SDF: corner $corner written to $::env(SCAN_SDF)"
