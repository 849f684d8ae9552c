{"top": "tfu", "files": ["rtl/tfu_pkg.sv", "rtl/tfu_clock_gate.sv", "rtl/tfu_tile.sv", "rtl/tfu.sv"], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
 "reset": {"port": "rst_n", "active": "low", "sync": true},
 "bench": {"top": "tfu_tb", "files": ["tb/models/fakeregfile_128x64.sv", "tb/tfu_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=smoke"], "timescale": "1ns/1ps"},
 "spec": "doc/plan.rst", "model": "model/tfu_model.py", "macros": ["fakeregfile_128x64"], "platform": "asap7",
 "flow": {"config": "flow/tfu/config.mk", "sdc": ["constraints/tfu_func.sdc"]},
 "goal": {"figure": null, "claimed": null}, "lineage": {"kind": "own", "documents": []}}
