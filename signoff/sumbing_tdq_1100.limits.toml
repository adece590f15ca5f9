# ------------------------------------------------------------------
# sumbing_tdq_1100.limits.toml
# Top-level limits of the 1.1 GHz grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

# fabric clock
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.075, 0.075]

# scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.075, 0.075]

# NoC port buses, south edge
[[timing.port]]
name      = "disp_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "egr*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "comb_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# scheduler, south edge
[[timing.port]]
name      = "route_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# AHB-Lite, west edge
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# throughput, two-rank tokens
[[goal]]
figure = "bench_dispatch_cycles_per_block"
max    = 2.0

# store latency without contention
[[goal]]
figure = "bench_store_latency_cycles"
max    = 14

# outline, frozen at RTL freeze around the slices at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 147622.1
