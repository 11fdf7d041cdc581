# ----------------------------------------------------------------------------
# magway_ilf.limits.toml    Specified limits of the Magway-ILF block
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size is about 125,000 cells, as first synthesized at three lanes;
# this is a ceiling of twice that
cells = 250000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR analysis takes 4 mW for every SRAM macro
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128  = 4.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "pix_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "ctu_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "pix_out_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan shift on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Driver and load of every port in every mode, clocks and resets included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Throughput and latency from the workload run
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_gsps"
min    = 3.0

[[goal]]
figure = "bench_latency_cycles"
max    = 10

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# Die that 52% starting utilization gives for the frozen RTL's cells and SRAMs
[[goal]]
figure = "die_area_um2"
max    = 68000
