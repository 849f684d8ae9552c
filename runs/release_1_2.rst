Release 1.2: the first run of both grades
=========================================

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
     - the tile at +12.6 ps setup and +10.1 ps hold in its own timing, the top at +5.9 ps setup against the views after 50 rounds of the final stage (12.7% SLVT closed, 10.1% recovered); budgets passed on both pairs (kept)

Not checked
-----------

No configuration was judged with the release bars.
The 1.06 GHz grade at the fixed outline was laid out and its own checks run, and of its sign-off only the tile was run: SIGNOFF PASS with +20.1 ps of setup, +11.2 ps of hold, 9.41 mW and 11.9 uW of leakage (run 28, with ``--record``); its top and recovered pair were not signed off at that outline.
Its views' abstract and both grades' macro abstracts were rewritten by hand with the command of commit 986dc92, not by ``make views`` at that commit.
The top's drc judged the 153 of 765 windows that the sign-off command samples, and mutant 29 is still caught only by the extra bench's bound checks.
