# ======================================================================
# func.sdc : functional mode for sign-off
# ======================================================================

# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/hawkbit_tac.sdc

# The flow times the test controls from the clock edge. Sign-off holds
# them to the budget of every other input.
set_input_delay {*}$core_clock -max 400 [get_ports {scan_en scan_mode}]
