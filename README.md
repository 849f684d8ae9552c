# cozad-tfu: texel conversion stage

The texel conversion stage of a GPU texture unit, as an ASAP7 hard macro in two speed grades: 1.06 GHz (943 ps) and 1.15 GHz (870 ps).
Cache line returns fill a 128-line staging buffer of eight SRAMs, and each request reads the sixteen texels of one quad's bilinear footprint, unpacks fourteen formats, converts them to FP16, linearizes sRGB colour and swizzles, giving sixteen RGBA FP16 texels a cycle.
The macro is eight identical hardened tiles (`tfu_tile`, two lanes each) in a row along its north edge, over a spine (`tfu`) that holds the SRAMs, the request queue, the descriptor table, the pass scheduler and the crossbar.
Both grades are built from the same RTL and have the same function, latency in cycles, outline, pins and port budgets, so that chip integration can place either one in the same spot ([doc/integration.rst](doc/integration.rst)).

![Routed top level: eight tiles along the north edge over the SRAM spine](runs/top_small.png)

Release 1.1 (1.06 GHz) is the released macro. Release 1.2, which adds the 1.15 GHz grade, is in progress and not released.

## Release 1.2, in progress

Release 1.2 adds a 1.15 GHz grade (870 ps) beside the 1.06 GHz one, with the same RTL, latency in cycles, outline, pins and port budgets, and derives every tile port budget from flat timing of the macro ([doc/plan.rst](doc/plan.rst), "Tile port budgets" and "The 1.15 GHz grade").
The grade's record is [runs/grade_1150.rst](runs/grade_1150.rst), and the release's runs are in [runs/release_1_2.rst](runs/release_1_2.rst).

Since commit e241481 the top is laid out against budget views of the tile, which hold every tile port to the tile's budgets with the budget check's margin, and since a4be169 both grades take budgets set from the tops so laid out; `make tile-budgets` passes on the closed and recovered pairs of the 1.06 GHz grade laid out from a4be169 and of the 1.15 GHz pair laid out before its tile's slew limit ([runs/release_1_2.rst](runs/release_1_2.rst), attempt 4).
The 1.06 GHz grade, laid out from a4be169 (its RTL and its four configurations' bounds as released; the new tile budgets and the top's layout against the budget views changed its layouts and figures), gives SIGNOFF PASS on all four configurations in whole runs that record their figures (runs 29 to 32), and its own checks pass; the model check passed only once the extractions that an unchanged rerun had left dated before their netlists were made again (the check compares file dates, [runs/release_1_2.rst](runs/release_1_2.rst)).
The 1.15 GHz grade laid out from commit afa7ae6, whose tile keeps a slew limit at its texel outputs so that its view matches its netlist, passes the model check, and its tile gives SIGNOFF PASS closed and recovered (runs 33 and 34, the latter with its configuration's power goals moved to run 33's closed figures); its top leaves +4.1 ps of flat setup on the recovered pair (`req_valid` into the request queue's clock gates) against the bound of +10 ps, and a top laid out with a 30 ps margin instead of 15 ps missed the tile budgets by 65 ps, so no 1.15 GHz top is signed off at this commit ([runs/release_1_2.rst](runs/release_1_2.rst)).

| figure | 1.06 GHz (runs 29 to 32) | 1.15 GHz (runs 24 to 27, layout of ad86760, before the budget views) |
| --- | --- | --- |
| clock | 943 ps | 870 ps |
| setup at SS, tile / top, closed | +23.0 / +48.9 ps | +8.8 / +21.7 ps |
| setup at SS, tile / top, recovered | +15.1 / +27.3 ps | +8.8 / +21.7 ps |
| hold, worst corner, tile / top, recovered | +10.4 / +9.6 ps | +6.3 / +4.5 ps |
| flat timing of the recovered pair, setup at SS / hold | +13.2 / +9.7 ps (`make checks`) | +15.1 / +9.7 ps (`make checks`) |
| SLVT / RVT, tile's cells, recovered | 0% / 76.5% | 3.2% / 75.4% |
| SLVT / RVT, top's own cells, recovered | 1.0% / 81.7% | 2.3% / 75.7% |
| power on the workload, tile / macro | 9.32 / 139.7 mW | 10.32 / 153.4 mW |
| leakage at TT, macro's own cells | 83.76 uW (`make checks`) | 219.25 uW (`make checks`) |
| leakage at TT, whole macro | 1,048 uW | 1,058 uW |
| static drop, top, VDD | 1.75% | 1.39% |
| die area, tile / macro | 4,930 / 70,960 um2 | 4,930 / 70,960 um2 |
| placed cells, tile / top's own | 22,785 / 33,750 | 23,334 / 36,357 |
| latency, 13 cycles | 12.26 ns | 11.31 ns |

Open: the 1.15 GHz top (the flat setup of its recovered pair, then its whole runs and its recovered tile's at the layout that closes it), then a release run of all eight configurations from one clean checkout; the model check compares file dates, which a rerun of unchanged stages can leave out of order; mutant 29 (caught only by the extra bench's bound checks, [doc/verification.rst](doc/verification.rst)) and the 153 of 765 windows of the top that the sign-off's drc samples.

## Earlier releases

Release 1.1 is commit bf65288, and `git checkout bf65288 && make signoff SIGNOFF_ARGS=--release` builds it and signs it off with the release bars.
That run, from a clean checkout, gave SIGNOFF PASS on all four configurations (the tile and the top, closed and recovered) with `--release`, and every own check passed (runs 19 to 22 in [runs/README.rst](runs/README.rst)).
Its record, with the release's figures against release 1.0 and what it changed, is [runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.0 is commit be5907e, and `git checkout be5907e && make signoff` builds it and signs it off.
That run, from a clean checkout, gave SIGNOFF PASS on all four configurations (the tile and the top, closed and after leakage recovery), and the project's own checks passed (runs 11 to 14 in [runs/README.rst](runs/README.rst)).
`signoff run --release` on the four configurations, run on the same clean build afterwards, gave SIGNOFF PASS on each.
Its record, with the release's figures, is [runs/release.rst](runs/release.rst).

## Closed and open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the reference model, the RTL at full size, frozen at afe8bb7, the testbench with its coverage and mutant checks ([doc/verification.rst](doc/verification.rst)), constraints for both modes and levels, both levels to GDS with scan, clock trees and views, leakage recovery of both levels with margins by plan, the checks of timing in context, and the sign-off of all four configurations.
`signoff/pending` holds no row, and the project keeps no `tb/pending`.
Open: mutant 29 is caught only by the bound checks of an extra bench, which does not count at a release ([doc/verification.rst](doc/verification.rst)), and the review findings marked open in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, OpenROAD, KLayout, SymbiYosys, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the unit harnesses, the testbench under `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bound checks and the proof of mutant 27 (`make mutant-checks`), the flow's own failing cases, a parse of every document under `doc/`, `runs/` and `tools/` with its failing case, and for each grade the tile's flow through global placement with its equivalence proof, early sign-off and floorplan check, and the top's flow through global placement with its early sign-off.
It took 71 minutes on a clean clone of a4be169 with an empty HOME, at a lower priority than layout and sign-off runs going on beside it on the same machine.

The two speed grades build side by side from the same RTL.
`GRADE=1060` (the default) is the 1.06 GHz grade, from `constraints/` into `build/`, and `GRADE=1150` the 1.15 GHz grade, from `constraints/1150/` and the `settings_1150.tcl` files into `build/1150/`, with its sign-off configurations named `*_1150*.toml`.
`make signoff` lays out both grades (every level to GDS with its leakage recovery, at eight threads), runs the sign-off command whole on the eight configurations one at a time while each grade's own checks and hand-off views run beside them, and compares the two grades' macro abstracts; `SIGNOFF_ARGS=--release` applies the release bars to each run.
The release bars compare each run's figures with `runs/signoff.csv`, and the sign-off command refuses `--record` with `--release`, so after a layout changes a release takes a run with `SIGNOFF_ARGS=--record`, a commit of the recorded figures, and then the `--release` run from a clean checkout of that commit.
`make signoff-grade GRADE=...` does the same for one grade.
Other targets, each for the current grade: `make tile-gds` and `make top-gds` (every stage's database), `make recovery` (the `7_recovery` stage of both levels), `make views` (hand-off views of both levels under `build/views/GRADE/` with their Vt reports and the model check, see [doc/integration.rst](doc/integration.rst)), `make budget-views` (the tile's budget views that the top's layout times the tiles with, [doc/plan.rst](doc/plan.rst), "Tile port budgets"), `make checks` and `make checks-cases`.

`make checks` runs scan flush at both levels, the four-state reset check, flat timing of the closed pair and of the recovered pair (the latter against +10 ps of setup and +5 ps of hold), the tile alone against its eight copies flat for both pairs, the model check of the closed pair, the tile's port budgets against the macro flat (`make tile-budgets`), the leakage of the macro's own cells (against release 1.0's at 1.06 GHz and against the grade's own closed pair at 1.15 GHz), the cells that layout adds by kind, and the level figures.
`make checks-cases` shows each of these checks failing on an input that must fail it, and `make abstract-compare` compares the two grades' macro abstracts.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM's behavioural model |
| `model/` | the bit-exact reference model, the sRGB coefficient fit and the case generator |
| `tests/` | generated cases, unit harnesses and the flow checks' failing inputs |
| `constraints/` | SDC by level and mode, the 1.15 GHz grade's in `constraints/1150/` |
| `flow/` | layout scripts by level, shared Tcl and the flow's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both grades, the specification's limits and the pending list |
| `designs/` | the tile's design file and both levels' design files at 870 ps |
| `doc/` | specification, interface, design review |
| `runs/` | run records and layout pictures |
