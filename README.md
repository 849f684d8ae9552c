# cozad-tfu: texel conversion stage

The texel conversion stage of a GPU texture unit, as an ASAP7 hard macro at 1.06 GHz (943 ps).
Cache line returns fill a 128-line staging buffer of eight SRAMs, and each request reads the sixteen texels of one quad's bilinear footprint, unpacks fourteen formats, converts them to FP16, linearizes sRGB colour and swizzles, giving sixteen RGBA FP16 texels a cycle.
The macro is eight identical hardened tiles (`tfu_tile`, two lanes each) in a row along its north edge, over a spine (`tfu`) that holds the SRAMs, the request queue, the descriptor table, the pass scheduler and the crossbar.

![Routed top level: eight tiles along the north edge over the SRAM spine](runs/top_small.png)

Both levels are signed off, closed and after leakage recovery, in release 1.1.

## Release 1.1

Release 1.1 is commit bf65288.
One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it gave SIGNOFF PASS with the release bars for the tile and the top, closed and recovered, and every own check passed (runs 19 to 22 in [runs/README.rst](runs/README.rst), recorded in [runs/release_1_1.rst](runs/release_1_1.rst)).
The RTL is unchanged from release 1.0 (frozen at afe8bb7), and so is the tile's routed database.

This release recovers leakage with margins derived from measured disagreements instead of trial ([doc/plan.rst](doc/plan.rst), "Timing margins"), and the macro now holds those margins when it is timed flat, as the chip team will time it.
Flat timing, the timing views and the recovery stage used to read the layout tool's own parasitics or to read them after the constraints, which put a path inside a tile 10 ps worse flat than alone and the top 13 ps better in recovery than in sign-off.
All of them now read sign-off's extraction first, and three checks hold the result: the tile alone against its eight copies flat, each timing model against the netlists and parasitics it stands for, and flat timing of the recovered pair against bounds of +10 ps setup and +5 ps hold ([runs/in_context.rst](runs/in_context.rst)).
The top was laid out again, because its south-edge pins no longer stand on neighbouring tracks and its tile views changed.
The hand-off views now include a Vt report of each level.

| figure | limit | release 1.0 | release 1.1 | source |
| --- | --- | --- | --- | --- |
| setup at SS, tile closed / recovered | 0 ps | +36.8 / +11.1 ps | +36.8 / +15.3 ps | sign-off |
| setup at SS, top closed / recovered | 0 ps | +36.1 / +23.7 ps | +43.5 / +27.0 ps | sign-off |
| hold, worst corner, tile / top, recovered | 0 ps | +10.9 / +8.9 ps | +10.9 / +8.9 ps | sign-off |
| flat timing of the closed pair, setup at SS / hold | 0 ps | +26.0 / +10.1 ps | +36.7 / +8.9 ps | `make checks` |
| flat timing of the recovered pair, setup at SS / hold | +10 / +5 ps | +0.9 / +9.9 ps | +15.1 / +8.9 ps | `make checks` |
| tile alone against flat, worst of 100 endpoints in 8 copies, closed / recovered | 3 ps | 10.35 ps | 0.03 / 0.39 ps | `make checks` |
| timing models against netlists, worst arc, tile / macro | 5 ps or 2% | not checked | 1.7 / 3.8 ps | `make views` |
| recovery margin, setup, tile / top | | 10 / 40 ps | 14 / 25 ps | [doc/plan.rst](doc/plan.rst) |
| RVT share, tile / top's own cells, recovered | 33% at least | 80.1% / 88.2% | 79.6% / 89.6% | `make recovery` |
| SLVT share, top's own cells, closed / recovered | 32% at most | 12.8% / 3.3% | 4.4% / 0.9% | `make recovery` |
| leakage at TT of the macro's own cells (8 tiles + top) | release 1.0's | 92.10 uW (8 x 6.68 + 38.66) | 71.12 uW (8 x 6.76 + 17.03) | `make checks` |
| leakage at TT, recovered tile / whole macro | 1.054 mW for the macro | 7.32 / 1,054 uW | 7.41 / 1,043 uW | sign-off |
| power on the workload at TT, recovered tile / macro | | 9.37 / 139.7 mW | 9.37 / 139.6 mW | sign-off |
| static IR drop, top recovered (VDD) | 2% | 1.57% | 1.48% | sign-off |
| die area, tile / top | 4,950 / 71,100 um2 | 4,930 / 70,960 um2 | 4,930 / 70,960 um2 | sign-off |
| placed cells, tile / top's own / macro | about 226,000 | 23,001 / 35,119 / 219,127 | 23,001 / 33,854 / 217,862 | sign-off |

Signed off: all four configurations with `--release`, and the own checks (scan flush, four-state reset, flat timing of both pairs at their bounds, the boundary comparison, the model check, the macro's leakage, the level figures and the views).
Open: mutant 29 is still caught only by the bound checks of an extra bench, which does not count at a release ([doc/verification.rst](doc/verification.rst)), and the sign-off's drc judges the 153 windows of the top's 765 that it samples.

## Release 1.0

Release 1.0 is commit be5907e, and `git checkout be5907e && make signoff` builds and signs it off as below.
One `make signoff` from a clean checkout of it gave SIGNOFF PASS for the tile and the top, closed and after leakage recovery, and the project's own checks passed (runs 11 to 14 in [runs/README.rst](runs/README.rst), recorded in [runs/release.rst](runs/release.rst)).
The delivered macro is the recovered pair, and the closed pair is what recovery started from.
[runs/closure.rst](runs/closure.rst) follows the top from its first failing run to the pass, and the integration notes for the chip team are in [doc/integration.rst](doc/integration.rst).
`signoff run --release` on the four configurations, run on the same clean build afterwards, gave SIGNOFF PASS on each.

Figures come from the closing run's sign-off reports unless the source column says otherwise.

| target | limit | tile, closed | tile, recovered | top, closed | top, recovered | source |
| --- | --- | --- | --- | --- | --- | --- |
| setup at SS, func | 943 ps, 5% OCV, 30 ps | +36.8 ps | +11.1 ps | +36.1 ps | +23.7 ps | runs 11 to 14 |
| setup at SS, shift | 10 ns | +4,669 ps | +4,669 ps | +4,543 ps | +4,504 ps | runs 11 to 14 |
| hold, worst of SS, TT and FF, both modes | 0 ps | +10.9 ps (FF) | +10.9 ps (FF) | +9.1 ps (FF) | +8.9 ps (FF) | runs 11 to 14 |
| flat timing of the pair, setup at SS | 0 ps | | | +26.0 ps | +0.9 ps (inside tile 1) | `make checks` |
| flat timing of the pair, hold at SS and FF | 0 ps | | | +10.1 ps (FF) | +9.9 ps (FF) | `make checks` |
| static IR drop | tile 1%, top 2% | 0.24% | 0.24% | 1.59% (VDD) | 1.57% (VDD) | runs 11 to 14 |
| power on the workload at TT | | 9.44 mW | 9.37 mW | 140.8 mW | 139.7 mW | runs 11 to 14 |
| leakage at TT, whole level with its SRAMs and tiles | not above the closed run's | 11.1 uW | 7.3 uW | 1,106 uW | 1,054 uW | runs 11 to 14 |
| leakage at TT of the level's own cells | | 9.84 uW | 6.68 uW | 121.8 uW | 38.7 uW | `make recovery` |
| RVT share of the level's own cells | 33% at least after recovery | 60.5% | 80.1% | 72.6% | 88.2% | `make recovery` |
| SLVT share | 32% at most | 0% | 0% | 12.8% | 3.3% | `make recovery` |
| die area | tile 4,950 um2, top 71,100 um2 | 4,930 um2 | 4,930 um2 | 70,960 um2 | 70,960 um2 | runs 11 to 14 |
| synthesized cells | tile 26,000, top 18,000 | 21,551 | 21,551 | 16,933 own | 16,933 own | runs 11, 12 |
| placed cells | about 226,000 in all | 23,001 | 23,001 | 35,119 own, 219,127 with the tiles | same | runs 11, 12 |
| logic cells of every level (`all_levels_cells`) | | 21,548 | 21,548 | 189,311 | 189,311 | run 12 |
| routing | tile M6, top M7 with M9 supply | no marker | no marker | no marker | no marker | runs 11 to 14 |
| DRC | no class beyond a stock block's | clean | clean | clean in the sampled windows | clean in the sampled windows | runs 11 to 14 |
| clock insertion and skew at SS | | 132 ps, 8.6 ps | same | 326 ps, 34.6 ps | same | runs 11, 12 |
| latency, one- and two-pass streams | 13 cycles at most | 13 (bench `FIGURE latency_cycles`) | | | | bench |
| throughput, 32-bit texels | 95% of the lanes | 100% (bench `FIGURE lane_throughput_pct`) | | | | bench |

The top's placed cells with the tiles are its own 35,119 and eight tiles of 23,001, without fill, decap and tap cells, against the statement's estimate of about 226,000.
At release 1.0, `make checks` ran scan flush at both levels, the four-state reset check, flat timing of the closed and of the recovered pair across the hierarchy, and the level figures.
The sign-off's drc check runs the deck on 153 of the top's 765 windows, as it samples them, and the windows it skips are not checked.

## Closed and open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the reference model, the RTL at full size, frozen at afe8bb7, the testbench with its coverage and mutant checks ([doc/verification.rst](doc/verification.rst)), constraints for both modes and levels, both levels to GDS with scan, clock trees and views, leakage recovery of both levels with margins by plan, the checks of timing in context, and the sign-off of all four configurations.
`signoff/pending` holds no row, and the project keeps no `tb/pending`.
Open: mutant 29 is caught only by the bound checks of an extra bench, which does not count at a release ([doc/verification.rst](doc/verification.rst)), and the review findings marked open in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, OpenROAD, KLayout, SymbiYosys, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the unit harnesses, the testbench under `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bound checks and the proof of mutant 27 (`make mutant-checks`), the tile's flow through global placement with its equivalence proof, early sign-off and floorplan check, the flow's own failing cases, the top's flow through global placement with its early sign-off, and a parse of every document under `doc/`, `runs/` and `tools/` with its failing case.
It took 15 minutes on a clean clone of bf65288 with an empty HOME.

`make signoff` rebuilds both levels to GDS with their leakage recovery at eight threads, runs the sign-off command whole on the four configurations (`signoff/tfu_tile.toml`, `tfu.toml`, `tfu_tile_recovery.toml`, `tfu_recovery.toml`), then the own checks and the hand-off views; `SIGNOFF_ARGS=--release` applies the release bars to each run.
It took 83 minutes in release 1.1's closing run ([runs/release_1_1.rst](runs/release_1_1.rst)).
Other targets: `make tile-gds` and `make top-gds` (every stage's database under `build/`), `make recovery` (the `7_recovery` stage of both levels), `make views` (hand-off views of both levels under `build/views/` with their Vt reports and the model check, see [doc/integration.rst](doc/integration.rst)), `make checks` and `make checks-cases`.

`make checks` runs scan flush at both levels, the four-state reset check, flat timing of the closed pair and of the recovered pair (the latter against +10 ps of setup and +5 ps of hold), the tile alone against its eight copies flat for both pairs, the model check of the closed pair, the leakage of the macro's own cells against release 1.0's, and the level figures.
`make checks-cases` shows each of these checks failing on an input that must fail it.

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
