# ------------------------------------------------------------------
# tdq_slice_1100.limits.toml
# Slice limits of the 1.1 GHz grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 58000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x21 = 0.4

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# outline, frozen at RTL freeze from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 13310.8
