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
# them, with remap3329, which repair sized up and legalization moved.
[frozen]
start  = "build/flow/tdq_slice/10_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the rev-B grant rule adds the store_high flop on an arbiter clock leaf and removes the rev-A gates that drive nothing once the patch has moved their loads"
except = [
  "u_store.store_high*", "remap3329", "_21423_", "_21424_", "_21702_", "_21861_", "_21869_",
  "_22539_", "_22540_", "_22541_", "_22542_", "_22543_", "_22544_", "_22545_", "_22546_",
  "_22548_", "_22549_", "_22551_", "_22552_", "_22554_", "_22555_", "_22557_", "_22558_",
  "_22560_", "_22561_", "_22563_", "_22564_", "_22566_", "_22567_", "_22569_", "_22570_",
  "_22572_", "_22573_", "_22575_", "_22576_", "_22779_", "_23217_", "_23518_", "_33730_",
  "_33731_", "_33733_", "_33735_", "_33736_", "_33737_", "_33738_", "_33739_", "_33781_",
  "_34089_"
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
