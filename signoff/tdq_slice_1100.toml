# ------------------------------------------------------------------
# tdq_slice_1100.toml
# Slice sign-off configuration, 1.1 GHz grade
# ------------------------------------------------------------------

include = "signoff/tdq_slice_1100.limits.toml"
design  = "designs/tdq_slice_1100.json"

[files]
synth = "build/flow/tdq_slice/synth/tdq_slice.v"
def   = "build/flow/tdq_slice/10_final.def"
gds   = "build/flow/tdq_slice/10_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdq_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "909", SLICE_BUDGET_PS = "510" }

[[mode]]
name = "shift"
sdc  = ["constraints/tdq_slice.shift.sdc"]
vars = { CLK_PERIOD_PS = "909", SLICE_BUDGET_PS = "510" }

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every pin is registered next to it inside the slice. At 1.1 GHz the
# top keeps 510 ps of each cycle for the strip's wires, and the slice
# keeps the 399 ps that its read multiplexers had at 1.0 GHz (the
# specification's port budgets). Scan shift keeps the same budgets.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the four chains are stitched by location after global placement; the RTL ties scan_out low"

# Outline frozen at RTL freeze
[[goal]]
figure = "die_width_um"
min    = 54.053
max    = 54.055

[[goal]]
figure = "die_height_um"
min    = 246.239
max    = 246.241

[[goal]]
figure = "die_area_um2"
min    = 13309.8
max    = 13310.8
