# cozad-tfu: texel conversion stage

The texel conversion stage of a GPU texture unit, as an ASAP7 hard macro at 1.06 GHz (943 ps).
Cache line returns fill a 128-line staging buffer of eight SRAMs, and each request reads the sixteen texels of one quad's bilinear footprint, unpacks fourteen formats, converts them to FP16, linearizes sRGB colour and swizzles, giving sixteen RGBA FP16 texels a cycle.
The macro is eight identical hardened tiles (`tfu_tile`, two lanes each) in a row along its north edge, over a spine (`tfu`) that holds the SRAMs, the request queue, the descriptor table, the pass scheduler and the crossbar.

![Routed top level: eight tiles along the north edge over the SRAM spine](runs/top_small.png)

The design is **not signed off**.
Both levels are routed to GDS at 943 ps and have had whole sign-off runs.
The tile's gives SIGNOFF PASS, and the top's fails on routing and DRC markers where its wires and power grid meet the tiles, which are listed in `signoff/pending` with their causes.

## Targets and results

Figures come from the sign-off command's whole runs unless the run column says otherwise: run 4 is the tile at bdcf9af (SIGNOFF PASS), run 3 the top at 78c99f3 (SIGNOFF FAIL) ([runs/README.rst](runs/README.rst)).

| target | limit | tile | top | run |
| --- | --- | --- | --- | --- |
| setup at SS, func | 943 ps, 5% OCV | +21.4 ps | +25.9 ps | 4, 3 |
| setup at SS, shift | 10 ns | +4,662 ps | +4,503 ps | 4, 3 |
| hold at SS and FF, both modes | 0 ps | +9.5 ps (FF) | +8.9 ps (FF) | 4, 3 |
| latency, one- and two-pass streams | 13 cycles at most | 13 (bench `FIGURE latency_cycles`) | | bench |
| throughput, 32-bit texels | 95% of the lanes | 100% (bench `FIGURE lane_throughput_pct`) | | bench |
| static IR drop | tile 1%, top 2% | 0.24% | 1.95% (VDD) | 4, 3 |
| routing layers | tile M6, top M7 with M9 supply | M6, no marker | M7, 81 router markers | 4, 3 |
| DRC | no class beyond a stock block's | clean | 8 V6 spacing markers | 4, 3 |
| cells | tile 26,000, top 18,000 | 21,551 synthesized | 17,122 synthesized | 4, 3 |
| SLVT share | 32% at most | 0% | 8.9% | own figures script |
| RVT share after recovery | 33% at least | recovery not run (58.4% now) | recovery not run (76.4% now) | own figures script |
| clock skew, insertion at SS | as planned | 13.8 ps, 133 ps | 24.6 ps, 311 ps | 4, 3 |
| tile utilization | 62% at start | 62.5% after the scan swap, 65.9% routed | | run 1, own figures script |

The own figures script is `make level-figures` ([flow/checks.mk](flow/checks.mk)).
Scan chains flush at both levels, the four-state reset check and flat timing across the hierarchy pass (`make checks`).

## Closed and open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the reference model, the RTL at full size, frozen at afe8bb7, the testbench with its coverage and mutants ([doc/verification.rst](doc/verification.rst)), constraints for both modes and levels, and the flow of both levels to GDS with scan, clock trees and views.
Open: the top's routing and DRC markers, its recorded figures and levels check, leakage recovery, and the review findings marked open in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, OpenROAD, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the unit harnesses, the testbench under `signoff run --only lock,design,bench` at both levels, the tile's flow through global placement with its equivalence proof, early sign-off and floorplan check, the flow's own failing cases, and the top's flow through global placement with its early sign-off.

Other targets: `make tile-gds` and `make top-gds` (every stage's database under `build/`), `make tile-views` (the tile's abstract and timing views), `make checks` (scan flush, four-state reset, flat timing and level figures on the routed netlists), and `make signoff`, which rebuilds both levels to GDS, runs the sign-off command whole at each level and then the own checks.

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
