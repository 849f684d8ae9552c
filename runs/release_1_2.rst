Release 1.2: both grades, from the first run to the release run
===============================================================

Release 1.2 is commit e8060f6; its release run, which signed off all eight configurations, is the section "The release run" below, and the sections before it follow the layouts that led there.

Commit ad86760 was cloned into an empty folder and built with one ``make signoff SIGNOFF_ARGS="--release --record"``, which laid out both grades side by side, ran each grade's own checks and views, and compared the two grades' macro abstracts.
The layouts of both grades differ from every recorded run, so the figures had to be recorded, but the sign-off command refuses ``--record`` together with ``--release``.
Each of the eight runs ended at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so no configuration was judged with the release bars, and release 1.2 was not made.
A release therefore takes two runs of ``make signoff``: one with ``--record``, whose ``runs/signoff.csv`` is committed, and then one with ``--release`` from a clean checkout of that commit.

Own checks of the clean build
-----------------------------

Both grades passed every own check but the tile's port budgets, and the comparison of the macro abstracts failed.

.. list-table::
   :header-rows: 1

   * - check
     - 1.06 GHz
     - 1.15 GHz
   * - scan flush, tile and top
     - PASS (2 and 20 chains)
     - PASS (2 and 20 chains)
   * - reset from an unknown start, RTL and netlists
     - PASS
     - PASS
   * - flat timing of the closed pair, setup at SS / hold at FF, functional mode
     - PASS (+18.0 / +8.4 ps)
     - PASS (+15.1 / +9.3 ps)
   * - flat timing of the recovered pair, bounds +10 / +5 ps
     - PASS (+15.0 / +8.4 ps)
     - PASS (+15.1 / +9.7 ps)
   * - tile alone against its eight copies, both pairs, 3 ps
     - PASS
     - PASS
   * - model check, closed and recovered pairs and the macro, SS, TT and FF, both modes
     - PASS
     - PASS
   * - tile port budgets, both pairs, M = 10 ps
     - FAIL: ``lane_word`` of tile 0 45.4 ps short
     - FAIL: four groups, up to 22.4 ps short
   * - leakage at TT of the macro's own cells
     - PASS (80.75 uW, limit 92.10 uW)
     - PASS (219.25 uW, limit the closed pair's 354.82 uW)
   * - level figures and the views
     - PASS
     - PASS
   * - macro abstracts of the two grades
     - FAIL: 1,822 pins one track apart
     - 

The tile budgets are discussed in ``doc/plan.rst``, "Tile port budgets".
The abstract comparison failed because the 1.06 GHz tile came out 1,019 sites wide instead of release 1.1's 1,020 once its budgets changed, since its outline followed from the synthesized cell area.
The macro then came out 498.528 um wide instead of 501.552 um, and every pin placed against the tiles moved.
That is a change of the 1.06 GHz grade's outline, which must not happen, and commit 3f59087 fixes both grades' tiles at 1020 sites by 306 rows.

The fixed outline
-----------------

The same clone was brought to commit 3f59087, and the 1.06 GHz grade was laid out again in it (``make tile-gds tile-views top-gds recovery``, then ``make views``).
The tile came out 57.78 by 85.32 um and the macro 501.552 by 141.48 um again, and the placed pins of both grades' tops are now the same, line for line in the DEF.
``make abstract-compare`` still found 433 pins different, all by the metal of the macro's own wires that the abstract joined to each pin inside its window, which follows each layout.
Since commit 986dc92 the macro's abstract keeps each pin as its placed shape alone and covers those wires, and the keep-out check accepts a pin's own net's metal.
The views' abstract command of that commit, run by hand on both grades' raw abstracts in the clone, gave ``PASS same outline, class, 1883 pins with their 2532 shapes, and obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9``, with the SLVT implant covers noted as present in the 1.15 GHz abstract alone.

In the same clone at 3f59087 the 1.06 GHz grade's own checks passed again but for the tile budgets: flat timing of the closed pair read +29.7 ps of setup at SS and +10.4 ps of hold at FF, of the recovered pair +15.1 ps and +10.4 ps, the boundary and model checks passed, the macro's own cells leak 78.15 uW at TT (limit 92.10 uW), and the budgets miss by 5.6 ps on one texel output of tile 5 (``doc/plan.rst``, "Tile port budgets").

Recording runs
--------------

With the release bars refused, the build of ad86760 was signed off with whole runs that record their figures (``signoff run ... --record``), one at a time: the 1.06 GHz tile as it was built there (run 23), and the 1.15 GHz grade's four configurations (runs 24 to 27).
Every one gave SIGNOFF PASS, with the ``record`` check not applicable because it wrote the figures instead of comparing them (``release_1_2_signoff.txt`` holds their last lines and run 25's per-check lines).
The 1.06 GHz top of that build was not signed off, since its tile was the narrower one.
``make recovery-bounds`` on the 1.15 GHz grade then held both recovered levels under their closed ones (tile 10.32 against 10.46 mW and 22.9 against 41.8 uW, top 153.4 against 154.6 mW and 1,057.8 against 1,063.8 uW).

.. list-table::
   :header-rows: 1

   * - figure
     - tile (24)
     - top (25)
     - tile recovered (26)
     - top recovered (27)
   * - setup at SS, functional (ps)
     - +8.8
     - +21.7
     - +8.8
     - +21.7
   * - hold, worst corner (ps)
     - +6.3
     - +4.5
     - +6.3
     - +4.5
   * - power on the workload (mW)
     - 10.46
     - 154.6
     - 10.32
     - 153.4
   * - leakage, whole level (uW)
     - 41.8
     - 1,063.8
     - 22.9
     - 1,057.8
   * - static drop, VDD
     - 0.31%
     - 1.40%
     - 0.31%
     - 1.39%
   * - die area (um2)
     - 4,930
     - 70,960
     - 4,930
     - 70,960

``signoff.csv`` holds the recorded figures of runs 24 to 28 (run 28's replacing run 23's), beside release 1.1's rows of the 1.06 GHz top and recovered pair, which no run of this work replaced, so a release of the 1.06 GHz grade needs its own recording run first.

Tile budgets held by the top
----------------------------

After this run the top's layout moved to the tile's budget views (``doc/plan.rst``, "Tile port budgets"), and both grades were laid out again in the working build at 8 threads, each attempt with ``make GRADE=G tile-gds tile-views top-gds recovery`` and judged by ``make tile-budgets`` and the stages' own reports.
The layouts before the last ones were not kept.

.. list-table::
   :header-rows: 1

   * - grade, attempt
     - what changed
     - what it gave
   * - 1.06 GHz, 1
     - budget views with E = 3 ps; ``lane_word`` 765 / 50, lane controls 295 / 5, texel outputs 450 / 0, ``scan_out`` 600 / 15 ps
     - the final top 14.4 ps short of the views on the paths from the tiles to ``tex_data`` and ``scan_out`` (26.0 ps on sign-off's extraction)
   * - 1.06 GHz, 2
     - texel outputs 500 ps, ``scan_out`` 650 ps
     - budgets passed, but the tree stage inserted 5,958 hold buffers and unlocked SLVT for ``texel_ready`` (40 ps short at 575 ps): 3,770 SLVT cells and 117.1 uW of own leakage (28.9 uW in the last attempt)
   * - 1.06 GHz, 3
     - E = 0; ``lane_word`` 765 / 35, ``texel_ready`` 620 / -10, texel outputs 500 / -30, ``scan_out`` 650 / -15 ps
     - budgets passed on both pairs; the top at +30.1 ps setup and +9.7 ps hold against the views, 1.0% SLVT (kept)
   * - 1.15 GHz, 1
     - ``lane_word`` 765 / 30 ps, lane controls 300 / 5, ``texel_ready`` 570 / 0, texel outputs 430 / 0 ps
     - the tile's tree stage stopped: repair gave 45.5% of the cells SLVT, over the flow's 30% stop
   * - 1.15 GHz, 2
     - ``lane_word`` 755 / 30, SLVT on the ``lane_word`` input buffers and registers after the tree
     - the tile at 0.0 ps of setup on ``lane_word`` (its hold at SS held at 3.4 ps), SLVT taken back by later repairs; budgets passed with the top at +15.4 ps against the views
   * - 1.15 GHz, 3
     - ``lane_word`` 745 / 40 ps
     - the tile at +3.4 ps setup but -0.3 ps of shift-mode hold at FF on ``scan_in[1]``, whose 705 ps budget left 9 ps of setup on the same path; budgets passed
   * - 1.15 GHz, 4
     - ``rst_n`` and ``scan_in`` 680 ps, no SLVT step
     - the tile at +12.6 ps setup and +10.1 ps hold in its own timing, the top at +5.9 ps setup against the views after 50 rounds of the final stage (12.7% SLVT closed, 10.1% recovered); budgets passed on both pairs, the model check failed (below)
   * - 1.15 GHz, 5
     - a 40 ps slew limit at the tile's texel outputs (commit afa7ae6)
     - the tile at +10.8 ps setup and +7.7 ps hold, the top at +4.4 ps against the views; the model check passed, flat timing of the recovered pair gave +4.1 ps of setup against its bound of 10 ps (below)
   * - 1.15 GHz, 6
     - the top's layout margin at 30 ps (not kept)
     - the final top 65.0 ps short of the views on ``lane_word`` (below)
   * - 1.15 GHz, 7
     - the top's stages after the tree read every latest input arrival 22 ps later (commit a433b4b)
     - every own check passed, flat timing of the recovered pair +13.9 ps; the whole run of the top failed its routing check on a 3 nm gap in one tile pin of the abstract (below)

Recording runs of the 1.06 GHz grade
------------------------------------

The 1.06 GHz grade laid out from commit a4be169 (its fourth attempt above, kept) was signed off in the working build, one whole run at a time, with ``make GRADE=1060 signoff-runs SIGNOFF_ARGS=--record``, its own checks and views beside the runs at 4 threads (runs 29 to 32, excerpts in ``release_1_2_signoff.txt``).
All four configurations gave SIGNOFF PASS, and the recovery bounds passed.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - setup at SS
     - hold, worst corner
     - power on the workload
     - leakage at TT
     - drop
   * - 29
     - ``tfu_tile``
     - +23.0 ps
     - +10.4 ps
     - 9.39 mW
     - 11.7 uW
     - 0.22%
   * - 30
     - ``tfu``
     - +48.9 ps
     - +9.6 ps
     - 140.3 mW
     - 1,051 uW
     - 1.75%
   * - 31
     - ``tfu_tile-recovery``
     - +15.1 ps
     - +10.4 ps
     - 9.32 mW
     - 7.9 uW
     - 0.22%
   * - 32
     - ``tfu-recovery``
     - +27.3 ps
     - +9.6 ps
     - 139.7 mW
     - 1,048 uW
     - 1.75%

The own checks passed but one: the model check of the closed pair failed every session with ``build/tfu/6_final.rcx.spef is older than build/tfu/6_final.v``.
The grade had been laid out a second time at the same files after the constraints became an input of every stage (commit e241481), which rewrote each stage's outputs with the same content; the extraction, which runs on content stamps, kept its earlier files, and the model check compares file dates.
With both extractions made again (their content differs only in the SPEF's date line), ``make model-check-closed`` passed: 0 of 15,024 tile arcs and 0 of 11,514 macro arcs past their bounds.
A clean build extracts after the netlist and does not meet this; a guard on content instead of dates is open.
Flat timing of the recovered pair gave +13.2 ps of setup at SS and +9.7 ps of hold at FF, the tile budgets passed on both pairs, and the macro's own cells leak 83.76 uW at TT (bound 92.10 uW).
The whole-macro leakage of the recovered top is 1,048 uW against release 1.1's 1,043 uW and the bound of 1,054 uW, and the top's drop rose from 1.48% to 1.75% (limit 2%).

The 1.15 GHz grade at afa7ae6
-----------------------------

The first 1.15 GHz pair that met the budgets (attempt 4 above) failed the model check on 120 texel-output arcs of the tile, by up to 10.5 ps against a bound of 6.6 ps: with 470 ps of output budget the tile's output buffers stood far from the pins, and the wire's slew at a pin (54 ps at SS) was not in the view (32 ps).
Commit afa7ae6 limits the slew at the texel pins to 40 ps; the tile then closed at +10.8 ps of setup and +7.7 ps of hold, the top at +4.4 ps against the budget views, and the model check of the closed pair passed.
Flat timing of the recovered pair then failed its setup bound: +4.1 ps at SS on ``req_valid`` into the request queue's clock gates, against +10 ps (+4.0 ps on the closed pair).
The top's own timing read the same path about 18 ps better, the difference that ``flow/top/recovery_settings_1150.tcl`` records, and its layout margin of 15 ps no longer left room for it once its repairs also held the tile budgets.
A top laid out again with a layout margin of 30 ps instead of 15 ps, which would have left those paths about 28 ps of the top's own, came out far worse: the routed top missed the budget views by 28.5 ps, the final stage's first round fixed 12,864 pins over the layout tool's slew limits at a cost of 36 ps on the read bus into the far tiles, and the final top missed the views by 65.0 ps on ``lane_word`` into tiles 0 and 7, with 14.6% SLVT.
That layout was dropped, the margin stays at 15 ps, and no 1.15 GHz top was signed off at this commit.
The tile's layout is the one of run 33; its recovered run 34 first failed a goal of its configuration, which still held the closed power of the earlier layout (10.465 mW, against 10.551 mW recovered and 10.752 mW closed in run 33), and with the goals at run 33's figures (10.752 mW, 44.5 uW of leakage) the recovered tile gave SIGNOFF PASS (run 34: +12.0 ps setup, +7.1 ps hold, 10.551 mW, 22.3 uW).

The 1.15 GHz grade from a433b4b
-------------------------------

Flat timing counts each input of the macro from the register nearest the mean clock arrival over all its registers, while the top's own timing counts it from the mean over the top's own, and the tiles' registers see the clock later: 320.3 against 298.1 ps at SS on the pair of afa7ae6.
Commit a433b4b makes the top's stages from the clock tree to the final database read every latest input arrival 22 ps later than the constraints give (``doc/plan.rst``, "The 1.15 GHz grade"), with no allowance at 1.06 GHz.
The 1.06 GHz top laid out again with that commit came out byte for byte equal to the layout of a4be169 (``6_final.def``, ``6_final.v``, ``6_final.gds``, ``7_recovery.v`` and ``7_recovery.odb`` by their digests).

The 1.15 GHz top laid out from a433b4b against the tile of run 33, at 8 threads in the working build, read ``texel_ready`` into tile 0 at -3.8 ps against the budget views in its final stage with the allowance counted, so +18.2 ps as the constraints give it, and 6.2% SLVT closed, 2.7% recovered.
Its own checks all passed (``make GRADE=1150 checks``, 5 minutes): flat timing of the closed pair +35.5 ps of setup at SS and +9.0 ps of hold at FF, of the recovered pair +13.9 ps (``req_valid`` into the request queue's clock gates, against the bound of 10 ps) and +9.0 ps, with mean arrivals of 307.4 ps over all registers and 284.8 ps over the top's own; the boundary comparisons, the model check of the closed pair, the tile budgets on both pairs (``texel_ready`` +66.3 ps left at SS, the texel outputs +18.5 ps, ``lane_word`` +72.8 ps at SS and +10.3 ps on the minimum side at FF), the macro's own cells at 217.33 uW against the closed pair's 400.88 uW, cell kinds and level figures.
``make GRADE=1150 views`` passed with the model check of the delivered pair, and ``make abstract-compare`` found both grades' macro abstracts the same (outline, class, 1,883 pins with their 2,532 shapes, obstructions on M1 to M9).

Its whole run with ``--record`` (run 35) gave SIGNOFF FAIL on the routing check alone: 40 end-of-line keep-out markers on M5, five at the pin ``texel_data[101]`` of each tile.
The tile's router had left that pin's wire in two pieces, 85.108 to 85.121 um and 85.124 to 85.320 um, joined by the metal of a via across the 3 nm between them; the abstract took the wires into the pin but not the via, so the pin had a gap.
Commit d0da498 listed every via's metal in the pin windows and added all of it that the wires left uncovered.
That lengthened 17 of the 1.06 GHz tile's south pins by 11 nm, and its top, laid out again, took 9,137 hold buffers and 3.0% SLVT, and the macro's own cells leaked 103.76 uW against the grade's bound of 92.10 uW, though every other own check of the grade passed; that layout was not kept.
Commit 3c06a32 joins to a pin only the via metal that bridges two pieces of its wire on its own layer: the 1.15 GHz tile's abstract gains the one bridge, and the 1.06 GHz tile's abstract and top came out byte for byte as at a4be169 again.
With the extraction's fixed date line (commit 5560b5d) every extraction ran once more, and both grades' levels after it were made again; the 1.06 GHz grade's own checks then passed in full, the model check of the closed pair included (``make GRADE=1060 checks``), and ``make model-check-cases`` passed with its new case of parasitics from another layout.

The 1.15 GHz top laid out from 3c06a32 against the tile with the bridged pin (the tile's layout is still run 33's) came out differently from the one of a433b4b, as every change of an input of the top's layout has done.
Its final stage left ``texel_ready`` into tile 0 at +0.6 ps against the budget views with the allowance counted and ``lane_word`` into tile 0 at +2.1 ps; it took 20.7% SLVT closed (14.1% recovered, RVT 72.7%) against 6.2% in the layout of a433b4b, and its own cells leak 185.67 uW at TT against 43.34 uW there.
Its own registers' clock arrivals spread over 55.3 ps at SS, from 301.6 to 357.0 ps around a mean of 319.4 ps, where the tree stage's estimate had them at 302.5 ps with 15.7 ps of spread and the tiles' clock pins at 185.2 ps (``reports/4_cts.balance.rpt``; the routed final database has 316.6 ps, 55.6 ps and 186.3 ps, ``6_final.balance.rpt``): on the routed wires the top's own registers came to the tiles' mean (319.5 ps), so that on this layout the flat offset that the allowance stands for was gone in the final database, and the 22 ps held the input paths tighter than flat timing needs.
Every own check of the grade passed (``make GRADE=1150 checks``): flat timing of the closed pair +29.1 ps of setup at SS and +7.8 ps of hold at FF, of the recovered pair +17.2 ps (now a tile's sRGB path) and +7.8 ps, the boundary comparisons, the model check, the tile budgets on both pairs (``lane_word`` +11.0 ps left at SS and +13.0 ps on the minimum side at FF, ``texel_ready`` +51.1 ps, the texel outputs +39.4 ps), and the macro's own cells at 359.65 uW against the closed pair's 560.16 uW; ``make GRADE=1150 views`` passed with both model checks of the delivered pair.

The release run
---------------

Commit e8060f6 (the layouts' files as at 3c06a32, with the records of runs 35 to 37) was cloned into an empty folder on a new machine and built with one ``make signoff SIGNOFF_ARGS=--release``, from 15:25 to 17:09 UTC (104 minutes), laying out both grades at 8 threads side by side; each grade's own checks and views ran at 4 threads beside its whole runs (runs 38 to 45, excerpts in ``release_1_2_signoff.txt``).
All eight configurations gave SIGNOFF PASS with the release bars, each with the ``record`` check's 16 of 16 items passed, so every recorded figure came out as recorded.
The recovery bounds passed in both grades, the comparison of the two grades' macro abstracts passed (``PASS same outline, class, 1883 pins with their 2532 shapes, and obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9``), and the run's list of failed steps was empty.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - setup at SS
     - hold
   * - 38
     - ``tfu_tile``
     - SIGNOFF PASS, 28 passed
     - +23.0 ps
     - +10.4 ps
   * - 39
     - ``tfu``
     - SIGNOFF PASS, 30 passed
     - +48.9 ps
     - +9.6 ps
   * - 40
     - ``tfu_tile-recovery``
     - SIGNOFF PASS, 29 passed
     - +15.1 ps
     - +10.4 ps
   * - 41
     - ``tfu-recovery``
     - SIGNOFF PASS, 31 passed
     - +27.3 ps
     - +9.6 ps
   * - 42
     - ``tfu_tile-1150``
     - SIGNOFF PASS, 28 passed
     - +12.0 ps
     - +7.1 ps
   * - 43
     - ``tfu-1150``
     - SIGNOFF PASS, 30 passed
     - +29.2 ps
     - +7.8 ps
   * - 44
     - ``tfu_tile-1150-recovery``
     - SIGNOFF PASS, 29 passed
     - +12.0 ps
     - +7.1 ps
   * - 45
     - ``tfu-1150-recovery``
     - SIGNOFF PASS, 31 passed
     - +30.5 ps
     - +7.8 ps

Every own check passed in both grades (``make checks`` and ``make views`` of each grade, in the same run):

.. list-table::
   :header-rows: 1

   * - check
     - 1.06 GHz
     - 1.15 GHz
   * - scan flush, tile and top
     - PASS (2 and 20 chains)
     - PASS (2 and 20 chains)
   * - reset from an unknown start, RTL and netlists of both levels
     - PASS
     - PASS
   * - flat timing of the closed pair, setup at SS / hold at FF, bounds 0 ps
     - PASS (+24.7 / +9.7 ps)
     - PASS (+29.1 / +7.8 ps)
   * - flat timing of the recovered pair, bounds +10 / +5 ps
     - PASS (+13.2 / +9.7 ps)
     - PASS (+17.2 / +7.8 ps)
   * - tile alone against its eight copies, both pairs, 3 ps
     - PASS
     - PASS
   * - model check, closed pair and the delivered views
     - PASS (0 of 11,514 macro arcs past their bounds)
     - PASS (0 of 11,514)
   * - tile port budgets, both pairs, M = 10 ps
     - PASS
     - PASS
   * - leakage at TT of the macro's own cells
     - PASS (83.76 uW, limit 92.10 uW)
     - PASS (359.65 uW, limit the closed pair's 560.16 uW)
   * - recovery bounds, power and whole leakage
     - PASS
     - PASS
   * - level figures, cell kinds and the views
     - PASS
     - PASS
   * - macro abstracts of the two grades
     - PASS (one comparison of both grades)
     - 

Worst paths of each level, from the sign-off command's ``slack`` check of each run (SS setup and FF hold in functional mode) and from flat timing of each pair:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - 1.06 GHz tile, closed (run 38)
     - +23.0 ps, ``scan_in[1]`` to ``g_lane[0].u_lane.control_4[5]`` (SI)
     - +10.4 ps, ``g_lane[1].u_lane.u_alpha.sign_5`` to ``g_lane[1].u_lane.alpha_6[3]`` (SI), both modes
   * - 1.06 GHz tile, recovered (run 40)
     - +15.1 ps, ``g_lane[1].u_lane.g_srgb[0].u_srgb.value_6[10]`` to ``upper_7[21]``
     - +10.4 ps, as closed
   * - 1.06 GHz top, closed (run 39)
     - +48.9 ps, ``u_request.read_slot`` to ``u_pass_sched.served[9]``
     - +9.6 ps, ``u_pass_sched.pass_line[3]`` to ``g_ram[0]``'s ``raddr_in[3]``, both modes
   * - 1.06 GHz top, recovered (run 41)
     - +27.3 ps, ``u_hold.rst_q`` to ``g_ram[1].u_ram.u_read_gate`` (clock gate enable)
     - +9.6 ps, as closed
   * - 1.06 GHz macro flat, closed pair
     - +24.7 ps, tile 0's ``u_srgb.value_6[0]`` to ``u_srgb.addend_7[9]``
     - +9.7 ps, ``u_pass_sched.pass_line[3]`` to ``g_ram[0]``'s ``raddr_in[3]``
   * - 1.06 GHz macro flat, recovered pair
     - +13.2 ps, ``req_valid`` to ``u_request.u_entry1_gate`` (clock gate enable)
     - +9.7 ps, as closed
   * - 1.15 GHz tile, closed and recovered (runs 42 and 44)
     - +12.0 ps, ``lane_word[77]`` to ``g_lane[1].u_lane.word_3[13]``
     - +7.1 ps, ``rst_n`` to ``u_out_buffer.texel_valid``, both modes
   * - 1.15 GHz top, closed (run 43)
     - +29.2 ps, ``u_hold.entered`` to ``g_ram[6].u_ram.u_read_gate`` (clock gate enable)
     - +7.8 ps, ``u_fill.write_line[0]`` to ``g_ram[3]``'s ``waddr_in[0]``, both modes
   * - 1.15 GHz top, recovered (run 45)
     - +30.5 ps, as closed
     - +7.8 ps, as closed
   * - 1.15 GHz macro flat, closed pair
     - +29.1 ps, ``u_hold.entered`` to ``g_ram[6].u_ram.u_read_gate`` (clock gate enable)
     - +7.8 ps, ``u_fill.write_line[0]`` to ``g_ram[3]``'s ``waddr_in[0]``
   * - 1.15 GHz macro flat, recovered pair
     - +17.2 ps, tile 4's ``u_srgb.offset_7[2]`` to ``u_srgb.fixed_8[27]``
     - +7.8 ps, as closed

The tiles' worst hold is that of sign-off's three corners, and it falls at FF in every run.

Where the 1.15 GHz grade's SLVT went
------------------------------------

``flow/scripts/vt_by_kind.py`` sorts each level's logic cells by the kinds of ``flow/scripts/cell_kinds.py`` and counts their Vt; on the release run's databases of the 1.15 GHz grade:

.. list-table::
   :header-rows: 1

   * - database
     - SLVT cells
     - where
   * - tile, closed (11.6%)
     - 2,865 of 24,710
     - 1,515 synthesized logic cells, 736 in logic that timing repair rebuilt, 417 scan flip-flops, 195 repair buffers and 2 port buffers
   * - tile, recovered (2.0%)
     - 485 of 24,710
     - the same 417 scan flip-flops, 27 synthesized logic cells, 26 in rebuilt logic and 15 buffers
   * - top's own, closed (20.7%)
     - 8,241 of 39,889
     - 4,597 timing repair buffers (55.8%), 1,473 in rebuilt logic, 1,029 design repair buffers, 965 synthesized logic cells, 123 port buffers, 39 scan flip-flops and 14 hold buffers
   * - top's own, recovered (14.1%)
     - 5,617 of 39,889
     - 3,677 timing repair buffers, 902 design repair buffers, 613 in rebuilt logic, 264 synthesized logic cells, 121 port buffers and 39 scan flip-flops

In the tile, recovery took back nearly all SLVT of the logic and kept it on the 417 scan flip-flops; in the top, four fifths of it stayed on the buffers that timing and design repair added, where recovery kept 80% of the timing repair buffers' SLVT.
The count sorts cells by kind, not by path, so which path classes those buffers serve is not counted here.
Every database stays under the cap of 32%.


CI (``make ci``) on another clean clone of e8060f6 with an empty HOME passed 13 of 13 steps in 22 minutes, beside the release run.

The routed 1.15 GHz top of this run is ``top_route_1150.png``, drawn from the run's final DEF with ``flow/top/picture.tcl`` as ``make GRADE=1150 top-route-picture`` draws it.

Not checked
-----------

The recording runs 29 to 37 ran in the working build, not in a clean checkout; the release run rebuilt every layout from a clean checkout on another machine, and its record check compared all 16 figures of each configuration with theirs.
Run 37's verdict line was lost with the machine that ran it; run 45, on the same layout, gave SIGNOFF PASS with the release bars.
The 1.15 GHz top at commit afa7ae6 was not signed off, and its tile budgets were not checked (its own checks were stopped for the margin attempt after flat timing, boundary timing and the model check).
The top's drc judged the 153 of 765 windows that the sign-off command samples, and mutant 29 is still caught only by the extra bench's bound checks.
The 1.15 GHz top's input allowance is a fixed 22 ps, not measured on each layout; on the released layout the offset it stands for was gone in the final database (see "The 1.15 GHz grade from a433b4b").
