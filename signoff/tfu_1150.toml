include = "signoff/tfu.limits.toml"
name = "tfu-1150"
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
def = "build/1150/tfu/6_final.def"
gds = "build/1150/tfu/6_final.gds"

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
tile_views = "build/1150/tfu_tile/views"

# The tile's own whole run, on the same GDS and RTL, is what the levels
# check reads
[[macro]]
name = "tfu_tile"
lef = "$tile_views/tfu_tile.lef"
gds = "build/1150/tfu_tile/6_final.gds"
lib = { slow = "$tile_views/tfu_tile_ss.lib", typical = "$tile_views/tfu_tile_tt.lib", fast = "$tile_views/tfu_tile_ff.lib" }
report = "build/1150/signoff_tile_full/report.json"

# The bench again, with the checks that tb/tfu_bind_checks.sv binds to the
# SRAM macros and clock gates. The sign-off refuses a bind in the design's
# own bench, and an extra bench does not count at a release.
[[extra_bench]]
top = "tfu_tb"
files = ["tb/models/fakeregfile_128x64.sv", "tb/tfu_ref_pkg.sv", "tb/tfu_stimulus_pkg.sv", "tb/tfu_tb.sv", "tb/tfu_bind_checks.sv"]
plusargs = ["+test=formats", "+test=random +seed=1", "+test=random +seed=2", "+test=conflicts", "+test=config", "+test=fill_race", "+test=ready_phase", "+test=ready_toggle", "+test=reset_traffic", "+test=reset_stall", "+test=latency", "+test=workload"]
timescale = "1ns/1ps"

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
