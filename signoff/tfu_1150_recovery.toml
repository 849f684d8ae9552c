# The top level after leakage recovery: threshold-voltage swaps on the
# closed database, timed with the recovered tile's views, with the
# sign-off settings of signoff/tfu.toml
include = "signoff/tfu.limits.toml"
name = "tfu-1150-recovery"
design = "designs/tfu_1150.json"

# The top's runs take several times the tile's, so the tools get twice
# their usual time.
patience = 2

# The 1.15 GHz grade: the limits' clock bound is the 1.06 GHz grade's
# 943 ps, and this grade's own clock is 870 ps
[[goal]]
figure = "period_ns"
max = 0.870

[files]
synth = "build/1150/tfu/1_synth.v"
def = "build/1150/tfu/7_recovery.def"
gds = "build/1150/tfu/7_recovery.gds"

# A swap between flavours of one footprint changes masters only: cells
# and macros stay where they were, and every wire, via and fill shape
# stays on M1 to M9. The clock tree's cells keep their masters and places.
[frozen]
start = "build/1150/tfu/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "leakage recovery swaps masters between flavours of the same footprint"

# Recovery may not raise the closed top's power or leakage. The closed
# top's figures come from its whole run, which needs the 1.15 GHz tile's
# whole run first, so make recovery-bounds holds the two runs' reports to
# it after both. The 1.06 GHz grade's bound of 1.054 mW does not apply.

# The top's own four chains are stitched after global placement, and
# scan_out[3:0], tied low in the RTL, is rewired to the last flip-flop of
# each. The tiles' chains pass through to the other scan ports.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["constraints/1150/tfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1150/tfu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[vars]
tile_views = "build/1150/tfu_tile/views_recovery"

# The recovered tile, with its own whole run on the same GDS and RTL for
# the levels check
[[macro]]
name = "tfu_tile"
lef = "$tile_views/tfu_tile.lef"
gds = "build/1150/tfu_tile/7_recovery.gds"
lib = { slow = "$tile_views/tfu_tile_ss.lib", typical = "$tile_views/tfu_tile_tt.lib", fast = "$tile_views/tfu_tile_ff.lib" }
report = "build/1150/signoff_tile_recovery/report.json"

# The chip's grid lands on the M9 straps every 40 um in x and y, from the
# first VDD strap and 10 um above the south edge, with each VSS point 20 um
# east of a VDD point (flow/top/ir_estimate.tcl uses the same points).
[power]
sources.VDD = [
  ["M9", 7.08, 10.0], ["M9", 47.08, 10.0], ["M9", 87.08, 10.0], ["M9", 127.08, 10.0], ["M9", 167.08, 10.0], ["M9", 207.08, 10.0], ["M9", 247.08, 10.0], ["M9", 287.08, 10.0], ["M9", 327.08, 10.0], ["M9", 367.08, 10.0], ["M9", 407.08, 10.0], ["M9", 447.08, 10.0], ["M9", 487.08, 10.0],
  ["M9", 7.08, 50.0], ["M9", 47.08, 50.0], ["M9", 87.08, 50.0], ["M9", 127.08, 50.0], ["M9", 167.08, 50.0], ["M9", 207.08, 50.0], ["M9", 247.08, 50.0], ["M9", 287.08, 50.0], ["M9", 327.08, 50.0], ["M9", 367.08, 50.0], ["M9", 407.08, 50.0], ["M9", 447.08, 50.0], ["M9", 487.08, 50.0],
  ["M9", 7.08, 90.0], ["M9", 47.08, 90.0], ["M9", 87.08, 90.0], ["M9", 127.08, 90.0], ["M9", 167.08, 90.0], ["M9", 207.08, 90.0], ["M9", 247.08, 90.0], ["M9", 287.08, 90.0], ["M9", 327.08, 90.0], ["M9", 367.08, 90.0], ["M9", 407.08, 90.0], ["M9", 447.08, 90.0], ["M9", 487.08, 90.0],
  ["M9", 7.08, 130.0], ["M9", 47.08, 130.0], ["M9", 87.08, 130.0], ["M9", 127.08, 130.0], ["M9", 167.08, 130.0], ["M9", 207.08, 130.0], ["M9", 247.08, 130.0], ["M9", 287.08, 130.0], ["M9", 327.08, 130.0], ["M9", 367.08, 130.0], ["M9", 407.08, 130.0], ["M9", 447.08, 130.0], ["M9", 487.08, 130.0],
]
sources.VSS = [
  ["M9", 27.08, 10.0], ["M9", 67.08, 10.0], ["M9", 107.08, 10.0], ["M9", 147.08, 10.0], ["M9", 187.08, 10.0], ["M9", 227.08, 10.0], ["M9", 267.08, 10.0], ["M9", 307.08, 10.0], ["M9", 347.08, 10.0], ["M9", 387.08, 10.0], ["M9", 427.08, 10.0], ["M9", 467.08, 10.0],
  ["M9", 27.08, 50.0], ["M9", 67.08, 50.0], ["M9", 107.08, 50.0], ["M9", 147.08, 50.0], ["M9", 187.08, 50.0], ["M9", 227.08, 50.0], ["M9", 267.08, 50.0], ["M9", 307.08, 50.0], ["M9", 347.08, 50.0], ["M9", 387.08, 50.0], ["M9", 427.08, 50.0], ["M9", 467.08, 50.0],
  ["M9", 27.08, 90.0], ["M9", 67.08, 90.0], ["M9", 107.08, 90.0], ["M9", 147.08, 90.0], ["M9", 187.08, 90.0], ["M9", 227.08, 90.0], ["M9", 267.08, 90.0], ["M9", 307.08, 90.0], ["M9", 347.08, 90.0], ["M9", 387.08, 90.0], ["M9", 427.08, 90.0], ["M9", 467.08, 90.0],
  ["M9", 27.08, 130.0], ["M9", 67.08, 130.0], ["M9", 107.08, 130.0], ["M9", 147.08, 130.0], ["M9", 187.08, 130.0], ["M9", 227.08, 130.0], ["M9", 267.08, 130.0], ["M9", 307.08, 130.0], ["M9", 347.08, 130.0], ["M9", 387.08, 130.0], ["M9", 427.08, 130.0], ["M9", 467.08, 130.0],
]
