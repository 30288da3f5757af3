# ======================================================================
# hawkbit_tac.sdc : flow constraints, functional timing with scan free
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk     -period 909  [get_ports clk]
create_clock -name csr_clk -period 1818 [get_ports csr_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The two clocks are synchronous. The 20 ps that the SoC allows between
# the clk and csr_clk pins is added to every path between them.
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks csr_clk] -setup 50
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks csr_clk] -hold  30
set_clock_uncertainty -from [get_clocks csr_clk] -to [get_clocks clk]     -setup 50
set_clock_uncertainty -from [get_clocks csr_clk] -to [get_clocks clk]     -hold  30

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it gets twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set csr_clock  [at_mean_arrival csr_clk]

# capture stream
set cap_inputs  [get_ports {cap_tdata[*] cap_tvalid cap_tuser}]
set cap_outputs [get_ports cap_tready]
set_input_delay  {*}$core_clock -max 400 $cap_inputs
set_input_delay  {*}$core_clock -min 0   $cap_inputs
set_output_delay {*}$core_clock -max 400 $cap_outputs
set_output_delay {*}$core_clock -min 0   $cap_outputs

# detector stream
set det_inputs  [get_ports det_tready]
set det_outputs [get_ports {det_tdata[*] det_tvalid det_tlast}]
set_input_delay  {*}$core_clock -max 480 $det_inputs
set_input_delay  {*}$core_clock -min 0   $det_inputs
set_output_delay {*}$core_clock -max 480 $det_outputs
set_output_delay {*}$core_clock -min 0   $det_outputs

# register interface
set csr_inputs  [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid
                            csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready
                            csr_rdata[*] csr_rresp[*] csr_rvalid csr_irq}]
set_input_delay  {*}$csr_clock -max 730 $csr_inputs
set_input_delay  {*}$csr_clock -min 0   $csr_inputs
set_output_delay {*}$csr_clock -max 730 $csr_outputs
set_output_delay {*}$csr_clock -min 0   $csr_outputs

# scan chains, timed here so that shift paths get hold repair. Chains 0
# to 14 shift on clk and chain 15 on csr_clk.
set core_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                              scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                              scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set csr_scan_in   [get_ports {scan_in[15]}]
set csr_scan_out  [get_ports {scan_out[15]}]
set_input_delay  {*}$core_clock -max 400 $core_scan_in
set_input_delay  {*}$core_clock -min 0   $core_scan_in
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_output_delay {*}$core_clock -min 0   $core_scan_out
set_input_delay  {*}$csr_clock  -max 400 $csr_scan_in
set_input_delay  {*}$csr_clock  -min 0   $csr_scan_in
set_output_delay {*}$csr_clock  -max 400 $csr_scan_out
set_output_delay {*}$csr_clock  -min 0   $csr_scan_out

# The test controls are static in functional mode and switch at the
# tester's 10 ns in shift. The flow times them from the clock edge, so
# that their 8,000-pin trees are built for a whole clk cycle.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_clock -max 0   $test_controls
set_input_delay  {*}$core_clock -min 0   $test_controls

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter through two-stage
# synchronizers (and, in scan mode, straight into the registers). Their
# paths keep a one-cycle bound but no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
