# ------------------------------------------------------------------
# tdq_slice_revb.toml
# Rev-B slice sign-off configuration
# ------------------------------------------------------------------

# The rev-B description is the patched copy's, written again by make
# with its files under that copy, since sign-off reads a description's
# files from the project's root.
include = "signoff/tdq_slice.limits.toml"
design  = "build/eco/rev_b/designs/tdq_slice.json"

[files]
synth = "build/eco/rev_b/synth/tdq_slice.v"
def   = "build/flow/tdq_slice_revb/10_final.def"
gds   = "build/flow/tdq_slice_revb/10_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdq_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1000", SLICE_BUDGET_PS = "600" }

[[mode]]
name = "shift"
sdc  = ["constraints/tdq_slice.shift.sdc"]
vars = { CLK_PERIOD_PS = "1000", SLICE_BUDGET_PS = "600" }

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every pin is registered next to it inside the slice, so the top keeps
# 600 ps of each cycle for the strip's wires. Scan shift keeps the same
# budgets.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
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

# ------------------------------------------------------------------
# Frozen since rev A
# ------------------------------------------------------------------

# Rev B is a metal-only change of the routed rev-A slice: the patch
# rewires spare cells of rev A's pool, and every cell, fill included,
# keeps its master and place.
[frozen]
start  = "build/flow/tdq_slice/10_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "rev B rewires the spare pool and the rev-A gates whose loads it takes, in metal alone"

# ------------------------------------------------------------------
# Outline frozen at RTL freeze
# ------------------------------------------------------------------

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
