# The tile after leakage recovery: threshold-voltage swaps on the closed
# database, with the sign-off settings of signoff/tfu_tile.toml
include = "signoff/tfu_tile.limits.toml"
name = "tfu_tile-1150-recovery"
design = "designs/tfu_tile_1150.json"

# The 1.15 GHz grade: the limits' clock bound is the 1.06 GHz grade's
# 943 ps, and this grade's own clock is 870 ps
[[goal]]
figure = "period_ns"
max = 0.870

[files]
synth = "build/1150/tfu_tile/1_synth.v"
def = "build/1150/tfu_tile/7_recovery.def"
gds = "build/1150/tfu_tile/7_recovery.gds"

# A swap between flavours of one footprint changes masters only: cells
# stay where they were, and every wire, via and fill shape stays on M1 to
# M6. The clock tree's cells keep their masters and places.
[frozen]
start = "build/1150/tfu_tile/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "leakage recovery swaps masters between flavours of the same footprint"

# Power of the closed tile as sign-off reads it (10.752 mW, of which
# 0.0445 mW leakage, in the whole run of the tile laid out from commit
# afa7ae6, run 33); recovery may not raise either. These follow the
# closed tile's layout: make recovery-bounds holds the two runs' reports
# to the same rule after every layout.
[[goal]]
figure = "power_mw"
max = 10.752

[[goal]]
figure = "leakage_power_mw"
max = 0.04449

[power]
mode = "func"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["constraints/1150/tfu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1150/tfu_tile_shift.sdc"]

# Port budgets of the tile, as in signoff/tfu_tile.toml

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "lane_word*"
modes = ["func"]
input_ns = [0.040, 0.745]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.005, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "texel_ready"
modes = ["func"]
input_ns = [-0.010, 0.570]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "texel_*"
modes = ["func"]
output_ns = [-0.030, 0.470]
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.005, 0.625]
load_ff = 4.0

# Lane inputs, texel_ready and rst_n in shift mode, at their functional
# minimums (constraints/1150/tfu_tile_shift.sdc)
[[timing.port]]
name = "lane_word*"
modes = ["shift"]
input_ns = [0.040, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.005, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "texel_ready"
modes = ["shift"]
input_ns = [-0.010, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.005, 5.0]
driver = "BUFx2_ASAP7_75t_R"

# scan_en, which only the layout's repairs time in this mode
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

# Reset and scan_in
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.005, 0.680]
driver = "BUFx2_ASAP7_75t_R"

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
