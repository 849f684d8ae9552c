# cozad-tfu: texel conversion stage

The texel conversion stage of a GPU texture unit, as an ASAP7 hard macro in two speed grades: 1.06 GHz (943 ps) and 1.15 GHz (870 ps).
Cache line returns fill a 128-line staging buffer of eight SRAMs, and each request reads the sixteen texels of one quad's bilinear footprint, unpacks fourteen formats, converts them to FP16, linearizes sRGB colour and swizzles, giving sixteen RGBA FP16 texels a cycle.
The macro is eight identical hardened tiles (`tfu_tile`, two lanes each) in a row along its north edge, over a spine (`tfu`) that holds the SRAMs, the request queue, the descriptor table, the pass scheduler and the crossbar.
Both grades are built from the same RTL and have the same function, latency in cycles, outline, pins and port budgets, so that chip integration can place either one in the same spot ([doc/integration.rst](doc/integration.rst)).

![Routed top level: eight tiles along the north edge over the SRAM spine](runs/top_small.png)

Release 1.2 is the released macro, in both speed grades.
Work toward release 1.3, a clock plan for both grades, is on the main branch and not released (see "Toward release 1.3"): its layout 30, with the SRAMs within the specification's 10 um channels and every pin at release 1.2's place, meets every own check and target of both grades but the 1.15 GHz insertion delay at FF, which stays in `signoff/pending`, and the 1.15 GHz recovered pair's flat hold at FF (4.7 ps against 5).

## Toward release 1.3

Release 1.3 is to be a drop-in revision of either grade that takes back the hold cells and the 1.15 GHz top's SLVT that the clock skew cost, with the function, latency, outline, pins, port budgets, insertion delay and the form of the views unchanged.
The clock plan is in [doc/plan.rst](doc/plan.rst), "Clock plan", with its review in [doc/design_review.rst](doc/design_review.rst) (R-1.2-1 to R-1.3-11), and the layouts that led to it in [runs/clock_plan.rst](runs/clock_plan.rst) (layouts 1 to 30).
Release 1.2's hold cells, sorted by endpoint and cause, are in [runs/hold_cells_1_2.rst](runs/hold_cells_1_2.rst), and its layout's spread under a changed placement density in [runs/robustness_1_2.rst](runs/robustness_1_2.rst).
`make checks` now also holds each grade to the plan's clock targets (`make clock-targets`), to half of release 1.2's hold-cell area and leakage (`make hold-cells`) and to the grade's leakage targets (`make grade-targets`), and `make signoff` compares each grade's macro abstract with release 1.2's; `make robustness`, outside CI, lays out the grade's top twice more with the placement density 0.01 up and down and bounds the spread.
A clock target that stays open has a row in `signoff/pending` (`clock-targets-GRADE:ITEM`), and `make clock-targets` then reports it OPEN instead of failing; a row whose target is met fails the check.

Layout 30 of [runs/clock_plan.rst](runs/clock_plan.rst) (the layout files of ec1a071) is the main branch's layout.
Its SRAMs stand at a pitch of 18.144 um, 9.784 um apart, within the specification's limit of 10 um on channels (release 1.2's stood 10.216 um apart), and its `fill_data` pins keep release 1.2's places, so all 1,883 pins of both grades are where release 1.2 has them.
Its figures below are the own checks of both grades (`make checks` on the working build at 8 threads; the 1.15 GHz top with the final stage of faeb227, see below), against release 1.2 and the plan's targets:

| figure | 1.06 GHz, release 1.2 | 1.06 GHz, layout 30 | 1.15 GHz, release 1.2 | 1.15 GHz, layout 30 | target |
| --- | --- | --- | --- | --- | --- |
| insertion delay at SS / TT / FF (ps) | 312.6 / 232.3 / 187.7 | 312.4 / 234.3 / 190.4 | 319.4 / 243.0 / 201.1 | 320.9 / 238.9 / 193.2 | release 1.2's within 5 ps |
| mean over all registers against the top's own, SS / FF (ps) | +21.7 / +12.8 | -1.4 / -0.1 | +0.1 / -5.7 | +3.9 / -1.7 | within 5 ps |
| skew off the SRAM gates at SS, flat (ps) | 44.3 | 20.9 | 55.3 | 26.5 | at most 35 |
| SRAM clock pins from the top's mean at SS (ps) | -1.7 to +27.5 | -38.1 to -16.5 | -17.4 to +20.4 | -1.1 to +16.9 | -55 to -15; -20 to +20 |
| routed tree against the tree stage, worst group (ps) | +14.1 | -1.6 | +14.1 | +3.7 | within 10 |
| hold cells of the top, count / area (um2) | 7,546 / 611.8 | 1,930 / 156.5 (25.6%) | 8,313 / 700.4 | 3,728 / 289.0 (41.3%) | at most 50% of area |
| hold cells' leakage at TT (uW) | 3.087 | 0.043 (1.4%) | 0.845 | 0.191 (22.6%) | at most 50% |
| top's placed logic cells | 33,750 | 26,051 | 39,889 | 29,217 | reported |
| SLVT, top's own cells, closed / recovered | 1.0 / 1.0% | 0.0 / 0.0% | 20.7 / 14.1% | 0.1 / 0.1% | 1.15 GHz: at most 10% closed |
| top's own cells' leakage at TT, recovered (uW) | 26.49 | 14.71 | 185.67 | 19.30 | 1.15 GHz: at most 50 |
| macro's own cells' leakage at TT, recovered (uW) | 83.76 | 71.98 | 359.65 | 193.29 | 83.76 / 224 |
| flat, setup at SS / hold at FF, recovered pair (ps) | +13.2 / +9.7 | +15.0 / +8.5 | +17.2 / +7.8 | +17.1 / +4.7 | +10 / +5 |

Met on both grades: every own check but the 1.15 GHz recovered pair's flat hold, the hold cells (a quarter of release 1.2's area at 1.06 GHz, 41% at 1.15 GHz), the skew, the mean offset, the SRAM windows, the routed tree against its estimate, the 1.06 GHz insertion delay at every corner, and the 1.15 GHz grade's SLVT and leakage targets.
Open at 1.15 GHz, in `signoff/pending`: the insertion delay at FF, 7.9 ps short of release 1.2's; a tree of cells gives 0.59 to 0.60 times the SS delay at FF where release 1.2's gave 0.63, and no row is left north of the root for the wire that would delay all corners alike (review finding R-1.3-6).
Missed at 1.15 GHz: flat hold of both pairs at FF is 4.7 ps (`rst_n` into `u_hold.rst_q`), under the recovered pair's bound of 5 ps (the closed pair's bound of 0 holds), where the top's own timing reads 6.6 ps; before the final stage's second limit round the same layout had 5.1 ps. `make checks` fails on it, and it is not mended.
Open: each change of the top's inputs gives another tree, and the tree stage's repairs and closing global route after its trims move it, so the clock targets hold for this layout and not by construction: layouts 28 and 29, against other inputs, missed the insertion delay by up to 19.8 ps ([runs/clock_plan.rst](runs/clock_plan.rst), "Sign-off's drc on layout 26, and layouts 27 and 28" and "Layouts 29 and 30").
The trims have to be judged after the stage's repairs and its closing global route, or the tree's routes kept through them.
`make robustness` was run on layout 26 and passed there; it was not run on layout 30.
A recording run of layout 30 (`signoff run ... --record` on each configuration in the working build, runs 48 to 56 in [runs/README.rst](runs/README.rst), excerpts in [runs/layout_30_signoff.txt](runs/layout_30_signoff.txt)) gave SIGNOFF PASS on all four 1.06 GHz configurations (top +91.1 / +9.3 ps, 137.14 mW; recovered top +27.6 / +9.3 ps, 136.51 mW, 1,041.6 uW against the bound of 1,054), on the 1.15 GHz tile, closed and recovered, and on the 1.15 GHz top (+23.0 / +6.6 ps, 153.18 mW) once the final stage's limit ECO made a second round (run 53, before it, failed sign-off's electrical check on one limit buffer's input at 344.9 ps against 320); the 1.06 GHz recovery bounds and leakage targets passed, and `runs/signoff.csv` holds those runs' figures.
The recovered 1.15 GHz top gave SIGNOFF PASS as well (run 56: +23.1 / +6.6 ps, 151.52 mW, 1,045.4 uW), so all eight configurations of layout 30 are signed off with `--record`; the 1.15 GHz recovery bounds passed. No release run (`--release` from a clean checkout) was made.
The routed tops of layout 30 are [runs/top_route_layout30.png](runs/top_route_layout30.png) and [runs/top_route_layout30_1150.png](runs/top_route_layout30_1150.png).
`make abstract-compare` and the comparison with release 1.2's abstracts passed on layout 30's views: both grades have release 1.2's outline and 1,883 pins with their 2,532 shapes.

## Release 1.2

Release 1.2 is commit e8060f6, and `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it builds and signs off both speed grades: 1.06 GHz (943 ps) and 1.15 GHz (870 ps), each with the tile and the top, closed and after leakage recovery.
That run gave SIGNOFF PASS on all eight configurations with `--release` (runs 38 to 45 in [runs/README.rst](runs/README.rst)), and every own check of both grades passed: flat timing of each pair at its bounds, the tile alone against its eight copies, the model check, the tile port budgets with their margin of 10 ps, the leakage of the macro's own cells, scan flush, four-state reset, level figures, the views under `build/views/1060/` and `build/views/1150/`, the recovery bounds, and the comparison of the two grades' macro abstracts.
Its record, with the worst paths of each level and the picture of the routed 1.15 GHz top ([runs/top_route_1150.png](runs/top_route_1150.png)), is [runs/release_1_2.rst](runs/release_1_2.rst); the 1.15 GHz grade's plan is in [doc/plan.rst](doc/plan.rst), "The 1.15 GHz grade", and its record in [runs/grade_1150.rst](runs/grade_1150.rst).
Both grades are built from the RTL of release 1.1 (afe8bb7) and have the same function, latency in cycles, outline, pins and port budgets.
The 1.06 GHz grade's layouts and figures differ from release 1.1's because its tile budgets now follow from flat timing of the macro and its top is laid out against the tile's budget views ([doc/plan.rst](doc/plan.rst), "Tile port budgets").

| figure (release run of e8060f6, runs 38 to 45) | 1.06 GHz | 1.15 GHz |
| --- | --- | --- |
| clock | 943 ps | 870 ps |
| tile alone, setup at SS / hold, closed | +23.0 / +10.4 ps | +12.0 / +7.1 ps |
| tile alone, setup at SS / hold, recovered | +15.1 / +10.4 ps | +12.0 / +7.1 ps |
| top alone, setup at SS / hold, closed | +48.9 / +9.6 ps | +29.2 / +7.8 ps |
| top alone, setup at SS / hold, recovered | +27.3 / +9.6 ps | +30.5 / +7.8 ps |
| flat, setup at SS / hold at FF, closed pair | +24.7 / +9.7 ps | +29.1 / +7.8 ps |
| flat, setup at SS / hold at FF, recovered pair (bounds +10 / +5 ps) | +13.2 / +9.7 ps | +17.2 / +7.8 ps |
| RVT / LVT / SLVT, tile's cells, closed | 55.6 / 44.4 / 0% | 57.0 / 31.4 / 11.6% |
| RVT / LVT / SLVT, tile's cells, recovered | 76.5 / 23.5 / 0% | 79.3 / 18.7 / 2.0% |
| RVT / LVT / SLVT, top's own cells, closed | 75.3 / 23.7 / 1.0% | 60.0 / 19.3 / 20.7% |
| RVT / LVT / SLVT, top's own cells, recovered | 81.7 / 17.3 / 1.0% | 72.7 / 13.2 / 14.1% |
| power on the workload, tile / macro, recovered | 9.32 / 139.68 mW | 10.55 / 156.96 mW |
| leakage at TT, macro's own cells, recovered pair (bound) | 83.76 uW (92.10) | 359.65 uW (closed pair's 560.16) |
| leakage at TT, whole macro, closed / recovered | 1,051.0 / 1,048.4 uW | 1,175.6 / 1,136.7 uW |
| static drop, top VDD / VSS, tile (limits 2% / 1%) | 1.75% / 1.61%, 0.22% | 1.34% / 1.47%, 0.24% |
| die area, tile / macro | 4,930 / 70,960 um2 | 4,930 / 70,960 um2 |
| placed logic cells, tile / top's own | 22,785 / 33,750 | 24,710 / 39,889 |
| latency of steady one- and two-pass streams, 13 cycles (see "Latency") | 12.26 ns | 11.31 ns |

Signed off: both grades, each level closed and recovered, with the sign-off command's release bars, and the own checks above.
Open: mutant 29 is caught only by the bound checks of an extra bench, which does not count at a release ([doc/verification.rst](doc/verification.rst)); the top's drc judges the 153 of 765 windows that the sign-off command samples; and the 1.15 GHz top's layout reads its inputs a fixed 22 ps later than the constraints give, for the offset between flat timing and the top's own timing, which follows each layout's clock tree (on the released layout it was gone in the final database, so those paths were held tighter than flat timing needs and the closed top took 20.7% SLVT); an allowance measured from each layout's own clock arrivals is open ([doc/plan.rst](doc/plan.rst), "The 1.15 GHz grade").

## Earlier releases

Release 1.1 is commit bf65288, and `git checkout bf65288 && make signoff SIGNOFF_ARGS=--release` builds it and signs it off with the release bars.
That run, from a clean checkout, gave SIGNOFF PASS on all four configurations (the tile and the top, closed and recovered) with `--release`, and every own check passed (runs 19 to 22 in [runs/README.rst](runs/README.rst)).
Its record, with the release's figures against release 1.0 and what it changed, is [runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.0 is commit be5907e, and `git checkout be5907e && make signoff` builds it and signs it off.
That run, from a clean checkout, gave SIGNOFF PASS on all four configurations (the tile and the top, closed and after leakage recovery), and the project's own checks passed (runs 11 to 14 in [runs/README.rst](runs/README.rst)).
`signoff run --release` on the four configurations, run on the same clean build afterwards, gave SIGNOFF PASS on each.
Its record, with the release's figures, is [runs/release.rst](runs/release.rst).

## Latency

The statement of work asks for at most 13 cycles from request accepted to texels out without backpressure.
The block takes `10 + P` cycles for a lone request of `P` passes, plus one for each pass or configuration packet still ahead of a request that waits ([doc/interface.rst](doc/interface.rst), "Latency"), and a request takes one pass for each line that its texels need from the same SRAM.
Met: steady streams of single-pass requests (11 cycles) and of two-pass requests (13, the workload's `bench_latency_cycles`), and lone requests of up to three passes.
Missed, by the same rule: a lone request whose texels lie on four lines of one SRAM takes 14 cycles and one on sixteen lines 26, the worst case (a 16-pass request accepted one edge after another) 41, and at `LANES_PER_TILE` = 1 a steady stream of quads whose footprints straddle two lines 17.
Each pass reads one word of each SRAM, so no pipeline holds a 16-pass request to 13 cycles; the miss stands in `signoff/pending` (`latency-target:passes`) and is not mended, and [doc/integration.rst](doc/integration.rst), "Latency", gives the rule for the chip team.

## Closed and open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the reference model, the RTL at full size, frozen at afe8bb7, the testbench with its coverage and mutant checks ([doc/verification.rst](doc/verification.rst)), constraints for both modes, levels and speed grades, both levels of both grades to GDS with scan, clock trees and views, leakage recovery of both levels with margins by plan, the tile port budgets from flat timing of the macro, the checks of timing in context, and the sign-off of all eight configurations.
`signoff/pending` holds rows of the project's own alone (the sign-off command's checks have none): `clock-targets-1150:insertion_ff`, which `make clock-targets` reads; `tile-floorplan-1150:utilization`, the 1.15 GHz tile's starting utilization of 0.662 against the specification's 62%, which the floorplan check (`make tile-check`) reads; and `latency-target:passes`, the latency of requests of more than two passes (see "Latency"), which no check reads. The project keeps no `tb/pending`.
Open: what the "Release 1.2" and "Toward release 1.3" sections list.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, OpenROAD, KLayout, SymbiYosys, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the unit harnesses, the testbench under `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bound checks and the proof of mutant 27 (`make mutant-checks`), the flow's own failing cases, a parse of every document under `doc/`, `runs/` and `tools/` with its failing case, and for each grade the tile's and the top's flows through global placement, each with the proof that its placed netlist (`3_place.v`, scan flip-flops, chains and the placement's buffers in) equals the RTL with `scan_en` held at 0 and the scan outputs left out of both sides, the same proof failing on a copy with one scan flip-flop's D pin moved to its neighbour's net, early sign-off and the floorplan check.
It took 48 minutes on a clean clone of 081f929 with an empty HOME, at low priority beside sign-off runs on the same machine (13 of 13 steps passed).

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
