# ----------------------------------------------------------------------
# hawkbit_tac.limits.toml : sign-off limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM supply load
[power]
macro_mw.fakeram_256x64 = 2.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "csr_clk"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "cap_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "det_*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------

# four passes of a full window
[[goal]]
figure = "bench_retry_cycles"
max    = 8800

# raw read address to output buffer write
[[goal]]
figure = "bench_correction_latency"
max    = 18

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# die of the 3:2 core at 56% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 29040
