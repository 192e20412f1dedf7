# Sign-off configuration of the canceller block
include = "signoff/sic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sic.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched in placement; functional outputs and timing hold scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, so the synthesized netlist has them open"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_axi to clk_core flip-flops"

# Scan ports get a fifth of their chain's clock period outside the block
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]

# Functional ports keep their functional budgets while scan shifts
[[timing.port]]
name = ["cv_*"]
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["irq"]
modes = ["shift"]
output_ns = [0.0, 8.7]
