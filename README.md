# cozad-tfu: texel conversion stage

The texel conversion stage of a GPU texture unit, as an ASAP7 hard macro at 1.06 GHz (943 ps).
Cache line returns fill a 128-line staging buffer of eight SRAMs, and each request reads the sixteen texels of one quad's bilinear footprint, unpacks fourteen formats, converts them to FP16, linearizes sRGB colour and swizzles, giving sixteen RGBA FP16 texels a cycle.
The macro is eight identical hardened tiles (`tfu_tile`, two lanes each) in a row along its north edge, over a spine (`tfu`) that holds the SRAMs, the request queue, the descriptor table, the pass scheduler and the crossbar.

![Routed top level: eight tiles along the north edge over the SRAM spine](runs/top_small.png)

The design is **not signed off**.
Both levels are synthesized and placed at 943 ps with positive setup slack; clock trees, routing and the sign-off runs come next.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS, both modes | 943 ps, 10 ns, 5% OCV | placed, ideal clock: tile +38.1 ps, top +12.3 ps (func) | run 1, f6d1394 |
| hold at SS and FF | 0 ps | not run | |
| latency, one- and two-pass streams | 13 cycles at most | 13 (`FIGURE latency_cycles`, workload run) | bench, 34d0236 |
| throughput, 32-bit texels | 95% of the lanes | 100% (`FIGURE lane_throughput_pct`, workload run) | bench, 34d0236 |
| static IR drop | tile 1%, top 2% | top 1.47% (VDD), the flow's own estimate at placement, not sign-off | run 1, f6d1394 |
| routing layers | tile M6, top M7 and M9 supply | not routed | |
| cells | tile 26,000, top 18,000 | tile 21,551, top 17,073 (synthesized) | run 1, f6d1394 |
| SLVT share | 32% at most | 0% at both levels | run 1, f6d1394 |
| RVT share after recovery | 33% at least | not run (59% of the tile before recovery) | |
| tile utilization | 62% at start | 62.5% after the scan swap, 64.1% after repair | run 1, f6d1394 |

Runs are listed in [runs/README.rst](runs/README.rst).

## Closed and open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the reference model, the RTL at full size, the testbench with its coverage and mutants ([doc/verification.rst](doc/verification.rst)), the constraints of both modes and levels, and the flow of both levels through placement.
Open: scan stitching, clock trees, routing, GDS, the whole sign-off at each level, leakage recovery and the review findings that need a routed top (see [doc/design_review.rst](doc/design_review.rst)).
Items that sign-off does not pass yet are listed in `signoff/pending`.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, OpenROAD, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the unit harnesses, the testbench under `signoff run --only lock,design,bench` at both levels, the tile's flow through global placement with its equivalence proof, early sign-off and floorplan check, the flow's own failing cases, and the top's flow through global placement with its early sign-off.

Other targets: `make tile-repair`, `make top-repair` (placed databases under `build/`), `make tile-views` (the tile's abstract and timing views), `make tile-picture` and `make top-picture`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM's behavioural model |
| `model/` | the bit-exact reference model, the sRGB coefficient fit and the case generator |
| `tests/` | generated cases, unit harnesses and the flow checks' failing inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, shared Tcl and the flow's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run records and layout pictures |
