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

[[mode]]
name = "shift"
sdc  = ["constraints/tdq_slice.shift.sdc"]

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

# Rev B is a patch on the routed rev-A slice. Its new gates and the
# store_high flop go into free sites, and the new flop joins a clock leaf
# of the bank arbiter. The rev-A gates that the patch leaves without
# loads are removed, and are listed here by name as the patch reports
# them, with _21702_ and _21720_, which legalization moved.
[frozen]
start  = "build/flow/tdq_slice/10_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the rev-B grant rule adds the store_high flop on an arbiter clock leaf and removes the rev-A gates that drive nothing once the patch has moved their loads"
except = [
  "u_store.store_high*", "_21702_", "_21720_", "_21974_", "_21980_", "_21983_", "_21984_",
  "_21985_", "_21987_", "_21988_", "_21989_", "_21994_", "_21995_", "_22008_", "_22009_",
  "_22010_", "_22011_", "_22012_", "_22013_", "_22014_", "_22015_", "_22148_", "_22157_",
  "_22426_", "_22823_", "_22825_", "_22827_", "_22828_", "_22829_", "_22830_", "_22832_",
  "_22833_", "_22838_", "_22839_", "_22850_", "_22851_", "_22853_", "_22854_", "_22859_",
  "_22860_", "_23582_", "_34292_", "_34293_", "_34294_", "_34298_", "_34299_", "_34301_",
  "_34659_", "hold7712", "rebuffer1190"
]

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
