# ======================================================================
# shift.sdc : scan shift mode for sign-off
# ======================================================================

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode holds both test controls high. The tester drives both clocks
# at 100 MHz with the csr_clk divider bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The clocks stay synchronous in shift, and the 20 ps allowed between
# their pins is added to every path between them.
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

# Every port has 4 ns in shift. The register interface and scan chain 15
# count from csr_clk and all other ports from clk.
set csr_inputs  [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid
                            csr_bready csr_araddr[*] csr_arvalid csr_rready scan_in[15]}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready
                            csr_rdata[*] csr_rresp[*] csr_rvalid csr_irq scan_out[15]}]
set core_inputs  [get_ports {cap_tdata[*] cap_tvalid cap_tuser det_tready scan_en scan_mode
                             scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                             scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {cap_tready det_tdata[*] det_tvalid det_tlast
                             scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                             scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs
set_input_delay  {*}$csr_clock  -max 4000 $csr_inputs
set_input_delay  {*}$csr_clock  -min 0    $csr_inputs
set_output_delay {*}$csr_clock  -max 4000 $csr_outputs
set_output_delay {*}$csr_clock  -min 0    $csr_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Scan mode passes the reset pins straight to the registers, which take
# them through the functional input of the scan mux that scan_en
# deselects. The pins still reach the asynchronous resets of both
# synchronizers.
set_input_delay  {*}$core_clock -max 4000 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0    [get_ports rst_n]
set_input_delay  {*}$csr_clock  -max 4000 [get_ports csr_rst_n]
set_input_delay  {*}$csr_clock  -min 0    [get_ports csr_rst_n]

# Both resets are asynchronous at the pins and their release is taken up
# by the two synchronizer stages. As in func, their paths are bound to one
# clock period but get no hold or removal check. The bound counts from the
# tester's edge, so it holds the 4 ns input delay too.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
