{
 "top": "tfu",
 "files": [
  "rtl/tfu_pkg.sv",
  "rtl/tfu_clock_gate.sv",
  "rtl/tfu_srgb_rom.sv",
  "rtl/tfu_half_from_fixed.sv",
  "rtl/tfu_fp32_to_half.sv",
  "rtl/tfu_to_half.sv",
  "rtl/tfu_unpack.sv",
  "rtl/tfu_srgb.sv",
  "rtl/tfu_swizzle.sv",
  "rtl/tfu_lane.sv",
  "rtl/tfu_out_buffer.sv",
  "rtl/tfu_tile.sv",
  "rtl/tfu_hold.sv",
  "rtl/tfu_fill.sv",
  "rtl/tfu_request.sv",
  "rtl/tfu_desc_table.sv",
  "rtl/tfu_pass_sched.sv",
  "rtl/tfu_stage_ram.sv",
  "rtl/tfu_xbar_slice.sv",
  "rtl/tfu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.87,
   "target_ns": 0.87
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tfu_tb",
  "files": [
   "tb/models/fakeregfile_128x64.sv",
   "tb/tfu_ref_pkg.sv",
   "tb/tfu_stimulus_pkg.sv",
   "tb/tfu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=formats",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=conflicts",
   "+test=config",
   "+test=fill_race",
   "+test=ready_phase",
   "+test=ready_toggle",
   "+test=reset_traffic",
   "+test=reset_stall",
   "+test=latency",
   "+test=workload"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/tfu_model.py",
 "macros": [
  "fakeregfile_128x64",
  "tfu_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/tfu_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
