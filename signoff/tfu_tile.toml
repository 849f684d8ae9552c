include = "signoff/tfu_tile.limits.toml"
design = "designs/tfu_tile.json"

[files]
synth = "build/tfu_tile/1_synth.v"
def = "build/tfu_tile/6_final.def"
gds = "build/tfu_tile/6_final.gds"

# The top level feeds the tile from M7 across its M6 supply pins, so the
# drop is taken from those pins, which is what sign-off does for a block
# with supply pins and no sources of its own.
[power]
mode = "func"

# The chains are stitched after global placement, and scan_out, tied low in
# the RTL, is rewired to the last flip-flop of each chain.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["constraints/tfu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfu_tile_shift.sdc"]

# Port budgets of the tile, as in constraints/tfu_tile_func.sdc, which make tile-budgets
# holds to the macro's flat timing

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "lane_word*"
modes = ["func"]
input_ns = [0.035, 0.765]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.005, 0.295]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "texel_ready"
modes = ["func"]
input_ns = [-0.010, 0.620]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "texel_*"
modes = ["func"]
output_ns = [-0.030, 0.500]
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.015, 0.650]
load_ff = 4.0

# Lane inputs and texel_ready in shift mode, at their functional
# minimums (constraints/tfu_tile_shift.sdc)
[[timing.port]]
name = "lane_word*"
modes = ["shift"]
input_ns = [0.035, 5.0]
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

# scan_en, which only the layout's repairs time in this mode
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"

# Reset and scan_in
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.000, 0.725]
driver = "BUFx2_ASAP7_75t_R"

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
