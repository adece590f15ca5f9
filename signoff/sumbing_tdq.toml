# ------------------------------------------------------------------
# sumbing_tdq.toml
# Top-level sign-off configuration
# ------------------------------------------------------------------

include = "signoff/sumbing_tdq.limits.toml"
design  = "designs/sumbing_tdq.json"

[files]
synth = "build/flow/sumbing_tdq/synth/sumbing_tdq.v"
def   = "build/flow/sumbing_tdq/10_final.def"
gds   = "build/flow/sumbing_tdq/10_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sumbing_tdq.func.sdc"]
vars = { CLK_PERIOD_PS = "1000", HCLK_PERIOD_PS = "2500", NOC_BUDGET_PS = "400", ROUTE_BUDGET_PS = "500", AHB_BUDGET_PS = "1250", SCAN_BUDGET_PS = "500" }

[[mode]]
name = "shift"
sdc  = ["constraints/sumbing_tdq.shift.sdc"]
vars = { CLK_PERIOD_PS = "1000", HCLK_PERIOD_PS = "2500", NOC_BUDGET_PS = "400", ROUTE_BUDGET_PS = "500", AHB_BUDGET_PS = "1250", SCAN_BUDGET_PS = "500" }

# ------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------

# Clocks, resets and scan on the west edge, in the functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Scan shift keeps the functional budgets, so every port is held to the
# tightest of them.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

# The slice's abstract, timing models and GDS come from its own routed
# flow, the models with their constraint tables timed on the layout.
[[macro]]
name = "tdq_slice"
lef  = "build/flow/tdq_slice/tdq_slice.lef"
gds  = "build/flow/tdq_slice/10_final.gds"
lib  = { slow = "build/flow/tdq_slice/tdq_slice.slow.timed.lib", typical = "build/flow/tdq_slice/tdq_slice.typical.timed.lib", fast = "build/flow/tdq_slice/tdq_slice.fast.timed.lib" }
report = "build/signoff/tdq_slice/report.json"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's own chain segments are added in layout; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL is the only writable register and holds one bit, so a word write reads ahb_hwdata[0] alone; the slave tells transfers from IDLE and BUSY by ahb_htrans[1] and treats NONSEQ and SEQ alike"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters the reset controller's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_*_crossing.*_reset_held_n*"]
reason = "each side of a handshake registers its own reset, which reaches the other side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_*_crossing.src_req*", "u_ahb_regs.u_*_crossing.dst_ack*"]
reason = "request and acknowledge toggles of the CTRL and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_*_crossing.src_hold*"]
reason = "held word, captured only when the synchronized request shows a new transfer"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Each rail is fed from the bump array on its M9 straps, with the bumps of
# a rail 50 um apart in both directions. A bump's 16 um pad feeds its strap
# at five points, one line a bump.
[power]
sources.VDD = [
  ["M9", 25.496, 17.0], ["M9", 25.496, 21.0], ["M9", 25.496, 25.0], ["M9", 25.496, 29.0], ["M9", 25.496, 33.0],
  ["M9", 75.496, 17.0], ["M9", 75.496, 21.0], ["M9", 75.496, 25.0], ["M9", 75.496, 29.0], ["M9", 75.496, 33.0],
  ["M9", 125.496, 17.0], ["M9", 125.496, 21.0], ["M9", 125.496, 25.0], ["M9", 125.496, 29.0], ["M9", 125.496, 33.0],
  ["M9", 175.496, 17.0], ["M9", 175.496, 21.0], ["M9", 175.496, 25.0], ["M9", 175.496, 29.0], ["M9", 175.496, 33.0],
  ["M9", 225.496, 17.0], ["M9", 225.496, 21.0], ["M9", 225.496, 25.0], ["M9", 225.496, 29.0], ["M9", 225.496, 33.0],
  ["M9", 275.496, 17.0], ["M9", 275.496, 21.0], ["M9", 275.496, 25.0], ["M9", 275.496, 29.0], ["M9", 275.496, 33.0],
  ["M9", 325.496, 17.0], ["M9", 325.496, 21.0], ["M9", 325.496, 25.0], ["M9", 325.496, 29.0], ["M9", 325.496, 33.0],
  ["M9", 375.496, 17.0], ["M9", 375.496, 21.0], ["M9", 375.496, 25.0], ["M9", 375.496, 29.0], ["M9", 375.496, 33.0],
  ["M9", 425.496, 17.0], ["M9", 425.496, 21.0], ["M9", 425.496, 25.0], ["M9", 425.496, 29.0], ["M9", 425.496, 33.0],
  ["M9", 475.496, 17.0], ["M9", 475.496, 21.0], ["M9", 475.496, 25.0], ["M9", 475.496, 29.0], ["M9", 475.496, 33.0],
  ["M9", 525.496, 17.0], ["M9", 525.496, 21.0], ["M9", 525.496, 25.0], ["M9", 525.496, 29.0], ["M9", 525.496, 33.0],
  ["M9", 25.496, 67.0], ["M9", 25.496, 71.0], ["M9", 25.496, 75.0], ["M9", 25.496, 79.0], ["M9", 25.496, 83.0],
  ["M9", 75.496, 67.0], ["M9", 75.496, 71.0], ["M9", 75.496, 75.0], ["M9", 75.496, 79.0], ["M9", 75.496, 83.0],
  ["M9", 125.496, 67.0], ["M9", 125.496, 71.0], ["M9", 125.496, 75.0], ["M9", 125.496, 79.0], ["M9", 125.496, 83.0],
  ["M9", 175.496, 67.0], ["M9", 175.496, 71.0], ["M9", 175.496, 75.0], ["M9", 175.496, 79.0], ["M9", 175.496, 83.0],
  ["M9", 225.496, 67.0], ["M9", 225.496, 71.0], ["M9", 225.496, 75.0], ["M9", 225.496, 79.0], ["M9", 225.496, 83.0],
  ["M9", 275.496, 67.0], ["M9", 275.496, 71.0], ["M9", 275.496, 75.0], ["M9", 275.496, 79.0], ["M9", 275.496, 83.0],
  ["M9", 325.496, 67.0], ["M9", 325.496, 71.0], ["M9", 325.496, 75.0], ["M9", 325.496, 79.0], ["M9", 325.496, 83.0],
  ["M9", 375.496, 67.0], ["M9", 375.496, 71.0], ["M9", 375.496, 75.0], ["M9", 375.496, 79.0], ["M9", 375.496, 83.0],
  ["M9", 425.496, 67.0], ["M9", 425.496, 71.0], ["M9", 425.496, 75.0], ["M9", 425.496, 79.0], ["M9", 425.496, 83.0],
  ["M9", 475.496, 67.0], ["M9", 475.496, 71.0], ["M9", 475.496, 75.0], ["M9", 475.496, 79.0], ["M9", 475.496, 83.0],
  ["M9", 525.496, 67.0], ["M9", 525.496, 71.0], ["M9", 525.496, 75.0], ["M9", 525.496, 79.0], ["M9", 525.496, 83.0],
  ["M9", 25.496, 117.0], ["M9", 25.496, 121.0], ["M9", 25.496, 125.0], ["M9", 25.496, 129.0], ["M9", 25.496, 133.0],
  ["M9", 75.496, 117.0], ["M9", 75.496, 121.0], ["M9", 75.496, 125.0], ["M9", 75.496, 129.0], ["M9", 75.496, 133.0],
  ["M9", 125.496, 117.0], ["M9", 125.496, 121.0], ["M9", 125.496, 125.0], ["M9", 125.496, 129.0], ["M9", 125.496, 133.0],
  ["M9", 175.496, 117.0], ["M9", 175.496, 121.0], ["M9", 175.496, 125.0], ["M9", 175.496, 129.0], ["M9", 175.496, 133.0],
  ["M9", 225.496, 117.0], ["M9", 225.496, 121.0], ["M9", 225.496, 125.0], ["M9", 225.496, 129.0], ["M9", 225.496, 133.0],
  ["M9", 275.496, 117.0], ["M9", 275.496, 121.0], ["M9", 275.496, 125.0], ["M9", 275.496, 129.0], ["M9", 275.496, 133.0],
  ["M9", 325.496, 117.0], ["M9", 325.496, 121.0], ["M9", 325.496, 125.0], ["M9", 325.496, 129.0], ["M9", 325.496, 133.0],
  ["M9", 375.496, 117.0], ["M9", 375.496, 121.0], ["M9", 375.496, 125.0], ["M9", 375.496, 129.0], ["M9", 375.496, 133.0],
  ["M9", 425.496, 117.0], ["M9", 425.496, 121.0], ["M9", 425.496, 125.0], ["M9", 425.496, 129.0], ["M9", 425.496, 133.0],
  ["M9", 475.496, 117.0], ["M9", 475.496, 121.0], ["M9", 475.496, 125.0], ["M9", 475.496, 129.0], ["M9", 475.496, 133.0],
  ["M9", 525.496, 117.0], ["M9", 525.496, 121.0], ["M9", 525.496, 125.0], ["M9", 525.496, 129.0], ["M9", 525.496, 133.0],
  ["M9", 25.496, 167.0], ["M9", 25.496, 171.0], ["M9", 25.496, 175.0], ["M9", 25.496, 179.0], ["M9", 25.496, 183.0],
  ["M9", 75.496, 167.0], ["M9", 75.496, 171.0], ["M9", 75.496, 175.0], ["M9", 75.496, 179.0], ["M9", 75.496, 183.0],
  ["M9", 125.496, 167.0], ["M9", 125.496, 171.0], ["M9", 125.496, 175.0], ["M9", 125.496, 179.0], ["M9", 125.496, 183.0],
  ["M9", 175.496, 167.0], ["M9", 175.496, 171.0], ["M9", 175.496, 175.0], ["M9", 175.496, 179.0], ["M9", 175.496, 183.0],
  ["M9", 225.496, 167.0], ["M9", 225.496, 171.0], ["M9", 225.496, 175.0], ["M9", 225.496, 179.0], ["M9", 225.496, 183.0],
  ["M9", 275.496, 167.0], ["M9", 275.496, 171.0], ["M9", 275.496, 175.0], ["M9", 275.496, 179.0], ["M9", 275.496, 183.0],
  ["M9", 325.496, 167.0], ["M9", 325.496, 171.0], ["M9", 325.496, 175.0], ["M9", 325.496, 179.0], ["M9", 325.496, 183.0],
  ["M9", 375.496, 167.0], ["M9", 375.496, 171.0], ["M9", 375.496, 175.0], ["M9", 375.496, 179.0], ["M9", 375.496, 183.0],
  ["M9", 425.496, 167.0], ["M9", 425.496, 171.0], ["M9", 425.496, 175.0], ["M9", 425.496, 179.0], ["M9", 425.496, 183.0],
  ["M9", 475.496, 167.0], ["M9", 475.496, 171.0], ["M9", 475.496, 175.0], ["M9", 475.496, 179.0], ["M9", 475.496, 183.0],
  ["M9", 525.496, 167.0], ["M9", 525.496, 171.0], ["M9", 525.496, 175.0], ["M9", 525.496, 179.0], ["M9", 525.496, 183.0],
  ["M9", 25.496, 217.0], ["M9", 25.496, 221.0], ["M9", 25.496, 225.0], ["M9", 25.496, 229.0], ["M9", 25.496, 233.0],
  ["M9", 75.496, 217.0], ["M9", 75.496, 221.0], ["M9", 75.496, 225.0], ["M9", 75.496, 229.0], ["M9", 75.496, 233.0],
  ["M9", 125.496, 217.0], ["M9", 125.496, 221.0], ["M9", 125.496, 225.0], ["M9", 125.496, 229.0], ["M9", 125.496, 233.0],
  ["M9", 175.496, 217.0], ["M9", 175.496, 221.0], ["M9", 175.496, 225.0], ["M9", 175.496, 229.0], ["M9", 175.496, 233.0],
  ["M9", 225.496, 217.0], ["M9", 225.496, 221.0], ["M9", 225.496, 225.0], ["M9", 225.496, 229.0], ["M9", 225.496, 233.0],
  ["M9", 275.496, 217.0], ["M9", 275.496, 221.0], ["M9", 275.496, 225.0], ["M9", 275.496, 229.0], ["M9", 275.496, 233.0],
  ["M9", 325.496, 217.0], ["M9", 325.496, 221.0], ["M9", 325.496, 225.0], ["M9", 325.496, 229.0], ["M9", 325.496, 233.0],
  ["M9", 375.496, 217.0], ["M9", 375.496, 221.0], ["M9", 375.496, 225.0], ["M9", 375.496, 229.0], ["M9", 375.496, 233.0],
  ["M9", 425.496, 217.0], ["M9", 425.496, 221.0], ["M9", 425.496, 225.0], ["M9", 425.496, 229.0], ["M9", 425.496, 233.0],
  ["M9", 475.496, 217.0], ["M9", 475.496, 221.0], ["M9", 475.496, 225.0], ["M9", 475.496, 229.0], ["M9", 475.496, 233.0],
  ["M9", 525.496, 217.0], ["M9", 525.496, 221.0], ["M9", 525.496, 225.0], ["M9", 525.496, 229.0], ["M9", 525.496, 233.0],
]
sources.VSS = [
  ["M9", 50.496, 17.0], ["M9", 50.496, 21.0], ["M9", 50.496, 25.0], ["M9", 50.496, 29.0], ["M9", 50.496, 33.0],
  ["M9", 100.496, 17.0], ["M9", 100.496, 21.0], ["M9", 100.496, 25.0], ["M9", 100.496, 29.0], ["M9", 100.496, 33.0],
  ["M9", 150.496, 17.0], ["M9", 150.496, 21.0], ["M9", 150.496, 25.0], ["M9", 150.496, 29.0], ["M9", 150.496, 33.0],
  ["M9", 200.496, 17.0], ["M9", 200.496, 21.0], ["M9", 200.496, 25.0], ["M9", 200.496, 29.0], ["M9", 200.496, 33.0],
  ["M9", 250.496, 17.0], ["M9", 250.496, 21.0], ["M9", 250.496, 25.0], ["M9", 250.496, 29.0], ["M9", 250.496, 33.0],
  ["M9", 300.496, 17.0], ["M9", 300.496, 21.0], ["M9", 300.496, 25.0], ["M9", 300.496, 29.0], ["M9", 300.496, 33.0],
  ["M9", 350.496, 17.0], ["M9", 350.496, 21.0], ["M9", 350.496, 25.0], ["M9", 350.496, 29.0], ["M9", 350.496, 33.0],
  ["M9", 400.496, 17.0], ["M9", 400.496, 21.0], ["M9", 400.496, 25.0], ["M9", 400.496, 29.0], ["M9", 400.496, 33.0],
  ["M9", 450.496, 17.0], ["M9", 450.496, 21.0], ["M9", 450.496, 25.0], ["M9", 450.496, 29.0], ["M9", 450.496, 33.0],
  ["M9", 500.496, 17.0], ["M9", 500.496, 21.0], ["M9", 500.496, 25.0], ["M9", 500.496, 29.0], ["M9", 500.496, 33.0],
  ["M9", 50.496, 67.0], ["M9", 50.496, 71.0], ["M9", 50.496, 75.0], ["M9", 50.496, 79.0], ["M9", 50.496, 83.0],
  ["M9", 100.496, 67.0], ["M9", 100.496, 71.0], ["M9", 100.496, 75.0], ["M9", 100.496, 79.0], ["M9", 100.496, 83.0],
  ["M9", 150.496, 67.0], ["M9", 150.496, 71.0], ["M9", 150.496, 75.0], ["M9", 150.496, 79.0], ["M9", 150.496, 83.0],
  ["M9", 200.496, 67.0], ["M9", 200.496, 71.0], ["M9", 200.496, 75.0], ["M9", 200.496, 79.0], ["M9", 200.496, 83.0],
  ["M9", 250.496, 67.0], ["M9", 250.496, 71.0], ["M9", 250.496, 75.0], ["M9", 250.496, 79.0], ["M9", 250.496, 83.0],
  ["M9", 300.496, 67.0], ["M9", 300.496, 71.0], ["M9", 300.496, 75.0], ["M9", 300.496, 79.0], ["M9", 300.496, 83.0],
  ["M9", 350.496, 67.0], ["M9", 350.496, 71.0], ["M9", 350.496, 75.0], ["M9", 350.496, 79.0], ["M9", 350.496, 83.0],
  ["M9", 400.496, 67.0], ["M9", 400.496, 71.0], ["M9", 400.496, 75.0], ["M9", 400.496, 79.0], ["M9", 400.496, 83.0],
  ["M9", 450.496, 67.0], ["M9", 450.496, 71.0], ["M9", 450.496, 75.0], ["M9", 450.496, 79.0], ["M9", 450.496, 83.0],
  ["M9", 500.496, 67.0], ["M9", 500.496, 71.0], ["M9", 500.496, 75.0], ["M9", 500.496, 79.0], ["M9", 500.496, 83.0],
  ["M9", 50.496, 117.0], ["M9", 50.496, 121.0], ["M9", 50.496, 125.0], ["M9", 50.496, 129.0], ["M9", 50.496, 133.0],
  ["M9", 100.496, 117.0], ["M9", 100.496, 121.0], ["M9", 100.496, 125.0], ["M9", 100.496, 129.0], ["M9", 100.496, 133.0],
  ["M9", 150.496, 117.0], ["M9", 150.496, 121.0], ["M9", 150.496, 125.0], ["M9", 150.496, 129.0], ["M9", 150.496, 133.0],
  ["M9", 200.496, 117.0], ["M9", 200.496, 121.0], ["M9", 200.496, 125.0], ["M9", 200.496, 129.0], ["M9", 200.496, 133.0],
  ["M9", 250.496, 117.0], ["M9", 250.496, 121.0], ["M9", 250.496, 125.0], ["M9", 250.496, 129.0], ["M9", 250.496, 133.0],
  ["M9", 300.496, 117.0], ["M9", 300.496, 121.0], ["M9", 300.496, 125.0], ["M9", 300.496, 129.0], ["M9", 300.496, 133.0],
  ["M9", 350.496, 117.0], ["M9", 350.496, 121.0], ["M9", 350.496, 125.0], ["M9", 350.496, 129.0], ["M9", 350.496, 133.0],
  ["M9", 400.496, 117.0], ["M9", 400.496, 121.0], ["M9", 400.496, 125.0], ["M9", 400.496, 129.0], ["M9", 400.496, 133.0],
  ["M9", 450.496, 117.0], ["M9", 450.496, 121.0], ["M9", 450.496, 125.0], ["M9", 450.496, 129.0], ["M9", 450.496, 133.0],
  ["M9", 500.496, 117.0], ["M9", 500.496, 121.0], ["M9", 500.496, 125.0], ["M9", 500.496, 129.0], ["M9", 500.496, 133.0],
  ["M9", 50.496, 167.0], ["M9", 50.496, 171.0], ["M9", 50.496, 175.0], ["M9", 50.496, 179.0], ["M9", 50.496, 183.0],
  ["M9", 100.496, 167.0], ["M9", 100.496, 171.0], ["M9", 100.496, 175.0], ["M9", 100.496, 179.0], ["M9", 100.496, 183.0],
  ["M9", 150.496, 167.0], ["M9", 150.496, 171.0], ["M9", 150.496, 175.0], ["M9", 150.496, 179.0], ["M9", 150.496, 183.0],
  ["M9", 200.496, 167.0], ["M9", 200.496, 171.0], ["M9", 200.496, 175.0], ["M9", 200.496, 179.0], ["M9", 200.496, 183.0],
  ["M9", 250.496, 167.0], ["M9", 250.496, 171.0], ["M9", 250.496, 175.0], ["M9", 250.496, 179.0], ["M9", 250.496, 183.0],
  ["M9", 300.496, 167.0], ["M9", 300.496, 171.0], ["M9", 300.496, 175.0], ["M9", 300.496, 179.0], ["M9", 300.496, 183.0],
  ["M9", 350.496, 167.0], ["M9", 350.496, 171.0], ["M9", 350.496, 175.0], ["M9", 350.496, 179.0], ["M9", 350.496, 183.0],
  ["M9", 400.496, 167.0], ["M9", 400.496, 171.0], ["M9", 400.496, 175.0], ["M9", 400.496, 179.0], ["M9", 400.496, 183.0],
  ["M9", 450.496, 167.0], ["M9", 450.496, 171.0], ["M9", 450.496, 175.0], ["M9", 450.496, 179.0], ["M9", 450.496, 183.0],
  ["M9", 500.496, 167.0], ["M9", 500.496, 171.0], ["M9", 500.496, 175.0], ["M9", 500.496, 179.0], ["M9", 500.496, 183.0],
  ["M9", 50.496, 217.0], ["M9", 50.496, 221.0], ["M9", 50.496, 225.0], ["M9", 50.496, 229.0], ["M9", 50.496, 233.0],
  ["M9", 100.496, 217.0], ["M9", 100.496, 221.0], ["M9", 100.496, 225.0], ["M9", 100.496, 229.0], ["M9", 100.496, 233.0],
  ["M9", 150.496, 217.0], ["M9", 150.496, 221.0], ["M9", 150.496, 225.0], ["M9", 150.496, 229.0], ["M9", 150.496, 233.0],
  ["M9", 200.496, 217.0], ["M9", 200.496, 221.0], ["M9", 200.496, 225.0], ["M9", 200.496, 229.0], ["M9", 200.496, 233.0],
  ["M9", 250.496, 217.0], ["M9", 250.496, 221.0], ["M9", 250.496, 225.0], ["M9", 250.496, 229.0], ["M9", 250.496, 233.0],
  ["M9", 300.496, 217.0], ["M9", 300.496, 221.0], ["M9", 300.496, 225.0], ["M9", 300.496, 229.0], ["M9", 300.496, 233.0],
  ["M9", 350.496, 217.0], ["M9", 350.496, 221.0], ["M9", 350.496, 225.0], ["M9", 350.496, 229.0], ["M9", 350.496, 233.0],
  ["M9", 400.496, 217.0], ["M9", 400.496, 221.0], ["M9", 400.496, 225.0], ["M9", 400.496, 229.0], ["M9", 400.496, 233.0],
  ["M9", 450.496, 217.0], ["M9", 450.496, 221.0], ["M9", 450.496, 225.0], ["M9", 450.496, 229.0], ["M9", 450.496, 233.0],
  ["M9", 500.496, 217.0], ["M9", 500.496, 221.0], ["M9", 500.496, 225.0], ["M9", 500.496, 229.0], ["M9", 500.496, 233.0],
]

# Outline frozen at RTL freeze
[[goal]]
figure = "die_width_um"
min    = 539.729
max    = 539.731

[[goal]]
figure = "die_height_um"
min    = 273.509
max    = 273.511

[[goal]]
figure = "die_area_um2"
min    = 147621.1
max    = 147622.1
