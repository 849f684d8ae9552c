{"top": "tfu_tile",
 "files": ["rtl/tfu_pkg.sv", "rtl/tfu_clock_gate.sv", "rtl/tfu_srgb_rom.sv", "rtl/tfu_tile.sv"], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
 "reset": {"port": "rst_n", "active": "low", "sync": true},
 "bench": {"top": "tfu_tb", "files": ["rtl/tfu.sv", "tb/models/fakeregfile_128x64.sv", "tb/tfu_tb.sv"], "inc": [], "data": [], "seconds": 40,
           "instance": "dut.g_tile[0].u_tile", "plusargs": ["+test=smoke"], "timescale": "1ns/1ps"},
 "spec": "doc/plan.rst", "model": "model/tfu_model.py", "macros": [], "platform": "asap7",
 "flow": {"config": "flow/tile.mk", "sdc": ["constraints/tfu_tile_func.sdc"]},
 "goal": {"figure": null, "claimed": null}, "lineage": {"kind": "own", "documents": []}}
