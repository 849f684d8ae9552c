Runs
====

Each row is one run of the flow at the commit named.
Run 1 stopped at placement, and its slack is setup slack at SS (0.63 V, 100 C) with 5% OCV, 30 ps uncertainty and ideal clocks, from the flow's own reports.
Runs 2 and 3 reached GDS, and their figures are the sign-off command's, on extracted parasitics with propagated clocks (hold is the worst of SS, TT and FF).
Overflow is counted at global route and DRC as the sign-off's router and deck markers.
Area is the die's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - f6d1394
     - ``tfu_tile``
     - placement and repair
     - +38.1
     - 0
     - not run
     - not run
     - not run
     - 4,930
     - :doc:`trial_placement`
   * - 1
     - f6d1394
     - ``tfu``
     - placement and repair
     - +12.3
     - 0
     - not run
     - not run
     - not run
     - 70,976
     - :doc:`trial_placement`
   * - 2
     - 6a579d0
     - ``tfu_tile``
     - GDS, whole sign-off
     - +21.4
     - 0
     - +9.5
     - 0
     - 0
     - 4,930
     - :doc:`first_routed`
   * - 4
     - bdcf9af
     - ``tfu_tile``
     - whole sign-off, SIGNOFF PASS
     - +21.4
     - 0
     - +9.5
     - 0
     - 0
     - 4,930
     - ``tile_signoff_2.txt``
   * - 3
     - 78c99f3
     - ``tfu``
     - GDS, whole sign-off
     - +25.9
     - 0
     - +8.9
     - 0
     - 81 router, 8 deck
     - 70,960
     - :doc:`first_routed`
   * - 5
     - 7813a6c
     - ``tfu_tile``
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +36.8
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`closure`
   * - 6
     - 08e41f2
     - ``tfu``
     - whole sign-off with ``--record``
     - +50.0
     - 0
     - +5.9
     - 0
     - 0
     - 70,960
     - :doc:`closure`
   * - 7
     - b63a816
     - ``tfu_tile``
     - whole sign-off, SIGNOFF PASS
     - +36.8
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`closure`
   * - 8
     - b63a816
     - ``tfu``
     - whole sign-off with ``--record``
     - +36.1
     - 0
     - +9.1
     - 0
     - 0
     - 70,960
     - :doc:`closure`
   * - 9
     - 0354c92
     - ``tfu_tile`` recovered
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +11.1
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`closure`
   * - 10
     - 9063600
     - ``tfu`` recovered
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +23.7
     - 0
     - +8.9
     - 0
     - 0
     - 70,960
     - :doc:`closure`
   * - 11
     - be5907e
     - ``tfu_tile``
     - closing ``make signoff``, SIGNOFF PASS
     - +36.8
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`release`
   * - 12
     - be5907e
     - ``tfu``
     - closing ``make signoff``, SIGNOFF PASS
     - +36.1
     - 0
     - +9.1
     - 0
     - 0
     - 70,960
     - :doc:`release`
   * - 13
     - be5907e
     - ``tfu_tile`` recovered
     - closing ``make signoff``, SIGNOFF PASS
     - +11.1
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`release`
   * - 14
     - be5907e
     - ``tfu`` recovered
     - closing ``make signoff``, SIGNOFF PASS
     - +23.7
     - 0
     - +8.9
     - 0
     - 0
     - 70,960
     - :doc:`release`
   * - 15
     - 29f50b3
     - ``tfu_tile``
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +36.8
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`in_context`
   * - 16
     - 29f50b3
     - ``tfu``
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +43.5
     - 0
     - +8.9
     - 0
     - 0
     - 70,960
     - :doc:`in_context`
   * - 17
     - e87cfd6
     - ``tfu_tile`` recovered
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +15.3
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`in_context`
   * - 18
     - e87cfd6
     - ``tfu`` recovered
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +27.0
     - 0
     - +8.9
     - 0
     - 0
     - 70,960
     - :doc:`in_context`
   * - 19
     - bf65288
     - ``tfu_tile``
     - release 1.1's ``make signoff`` with ``--release``, SIGNOFF PASS
     - +36.8
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`release_1_1`
   * - 20
     - bf65288
     - ``tfu``
     - release 1.1's ``make signoff`` with ``--release``, SIGNOFF PASS
     - +43.5
     - 0
     - +8.9
     - 0
     - 0
     - 70,960
     - :doc:`release_1_1`
   * - 21
     - bf65288
     - ``tfu_tile`` recovered
     - release 1.1's ``make signoff`` with ``--release``, SIGNOFF PASS
     - +15.3
     - 0
     - +10.9
     - 0
     - 0
     - 4,930
     - :doc:`release_1_1`
   * - 22
     - bf65288
     - ``tfu`` recovered
     - release 1.1's ``make signoff`` with ``--release``, SIGNOFF PASS
     - +27.0
     - 0
     - +8.9
     - 0
     - 0
     - 70,960
     - :doc:`release_1_1`
   * - 23
     - ad86760
     - ``tfu_tile``
     - whole run with ``--record``, outline one site narrower (superseded), SIGNOFF PASS
     - +18.2
     - 0
     - +9.7
     - 0
     - 0
     - 4,925
     - :doc:`release_1_2`
   * - 24
     - ad86760
     - ``tfu_tile`` 1.15 GHz
     - whole run with ``--record``, SIGNOFF PASS
     - +8.8
     - 0
     - +6.3
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 25
     - ad86760
     - ``tfu`` 1.15 GHz
     - whole run with ``--record``, SIGNOFF PASS
     - +21.7
     - 0
     - +4.5
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 26
     - ad86760
     - ``tfu_tile`` 1.15 GHz recovered
     - whole run with ``--record``, SIGNOFF PASS
     - +8.8
     - 0
     - +6.3
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 27
     - ad86760
     - ``tfu`` 1.15 GHz recovered
     - whole run with ``--record``, SIGNOFF PASS
     - +21.7
     - 0
     - +4.5
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 28
     - 3f59087
     - ``tfu_tile``
     - whole run with ``--record``, fixed outline, SIGNOFF PASS
     - +20.1
     - 0
     - +11.2
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 29
     - a4be169
     - ``tfu_tile``
     - whole run with ``--record``, budget views, working build, SIGNOFF PASS
     - +23.0
     - 0
     - +10.4
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 30
     - a4be169
     - ``tfu``
     - whole run with ``--record``, budget views, working build, SIGNOFF PASS
     - +48.9
     - 0
     - +9.6
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 31
     - a4be169
     - ``tfu_tile`` recovered
     - whole run with ``--record``, budget views, working build, SIGNOFF PASS
     - +15.1
     - 0
     - +10.4
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 32
     - a4be169
     - ``tfu`` recovered
     - whole run with ``--record``, budget views, working build, SIGNOFF PASS
     - +27.3
     - 0
     - +9.6
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 33
     - afa7ae6
     - ``tfu_tile`` 1.15 GHz
     - whole run with ``--record``, working build, SIGNOFF PASS
     - +12.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 34
     - d4f9450
     - ``tfu_tile`` 1.15 GHz recovered
     - whole run with ``--record``, working build, SIGNOFF PASS
     - +12.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 35
     - a433b4b
     - ``tfu`` 1.15 GHz
     - whole run with ``--record``, working build, SIGNOFF FAIL (routing: 40 end-of-line keep-out markers on M5)
     - +67.2
     - 0
     - +7.6
     - 0
     - 40
     - 70,960
     - :doc:`release_1_2`
   * - 36
     - 3c06a32
     - ``tfu`` 1.15 GHz
     - whole run with ``--record``, working build, SIGNOFF PASS
     - +29.2
     - 0
     - +7.8
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 37
     - 3c06a32
     - ``tfu`` 1.15 GHz recovered
     - whole run with ``--record``, working build; its figures are in ``signoff.csv``, its verdict line was lost with the machine that ran it
     - +30.5
     - 0
     - +7.8
     - 
     - 
     - 70,960
     - :doc:`release_1_2`
   * - 38
     - e8060f6
     - ``tfu_tile``
     - release run from a clean checkout, whole run with ``--release``, SIGNOFF PASS
     - +23.0
     - 0
     - +10.4
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 39
     - e8060f6
     - ``tfu``
     - release run from a clean checkout, whole run with ``--release``, SIGNOFF PASS
     - +48.9
     - 0
     - +9.6
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 40
     - e8060f6
     - ``tfu_tile`` recovered
     - release run from a clean checkout, whole run with ``--release``, SIGNOFF PASS
     - +15.1
     - 0
     - +10.4
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 41
     - e8060f6
     - ``tfu`` recovered
     - release run from a clean checkout, whole run with ``--release``, SIGNOFF PASS
     - +27.3
     - 0
     - +9.6
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 42
     - e8060f6
     - ``tfu_tile`` 1.15 GHz
     - release run from a clean checkout, whole run with ``--release``, SIGNOFF PASS
     - +12.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 43
     - e8060f6
     - ``tfu`` 1.15 GHz
     - release run from a clean checkout, whole run with ``--release``, SIGNOFF PASS
     - +29.2
     - 0
     - +7.8
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 44
     - e8060f6
     - ``tfu_tile`` 1.15 GHz recovered
     - release run from a clean checkout, whole run with ``--release``, SIGNOFF PASS
     - +12.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,930
     - :doc:`release_1_2`
   * - 45
     - e8060f6
     - ``tfu`` 1.15 GHz recovered
     - release run from a clean checkout, whole run with ``--release``, SIGNOFF PASS
     - +30.5
     - 0
     - +7.8
     - 0
     - 0
     - 70,960
     - :doc:`release_1_2`
   * - 46
     - 8ddd0b8
     - ``tfu_tile``
     - layout 26, recording run (``--record``) in the working build, SIGNOFF PASS; figures equal to release 1.2's, ``signoff.csv`` unchanged
     - +23.0
     - 0
     - +10.4
     - 0
     - 0
     - 4,930
     - :doc:`clock_plan`
   * - 47
     - 8ddd0b8
     - ``tfu``
     - layout 26, recording run (``--record``) in the working build, SIGNOFF FAIL on drc alone (two M5.S.2 markers); its figures not kept
     - +62.9
     - 0
     - +8.5
     - 0
     - 2
     - 70,960
     - :doc:`clock_plan`
   * - 48
     - ec1a071
     - ``tfu_tile``
     - layout 30, recording run (``--record``) in the working build, SIGNOFF PASS
     - +23.0
     - 0
     - +10.4
     - 0
     - 0
     - 4,930
     - :doc:`clock_plan`
   * - 49
     - ec1a071
     - ``tfu``
     - layout 30, recording run (``--record``), SIGNOFF PASS
     - +91.1
     - 0
     - +9.3
     - 0
     - 0
     - 70,960
     - :doc:`clock_plan`
   * - 50
     - ec1a071
     - ``tfu_tile`` recovered
     - layout 30, recording run (``--record``), SIGNOFF PASS
     - +15.1
     - 0
     - +10.4
     - 0
     - 0
     - 4,930
     - :doc:`clock_plan`
   * - 51
     - ec1a071
     - ``tfu`` recovered
     - layout 30, recording run (``--record``), SIGNOFF PASS
     - +27.6
     - 0
     - +9.3
     - 0
     - 0
     - 70,960
     - :doc:`clock_plan`
   * - 52
     - ec1a071
     - ``tfu_tile`` 1.15 GHz
     - layout 30, recording run (``--record``), SIGNOFF PASS
     - +12.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,930
     - :doc:`clock_plan`
   * - 53
     - ec1a071
     - ``tfu`` 1.15 GHz
     - layout 30, recording run (``--record``), SIGNOFF FAIL on electrical alone (one pin over its slew limit); its figures not kept
     - +23.0
     - 0
     - +6.6
     - 0
     - 0
     - 70,960
     - :doc:`clock_plan`
   * - 54
     - ec1a071
     - ``tfu_tile`` 1.15 GHz recovered
     - layout 30, recording run (``--record``), SIGNOFF PASS
     - +12.0
     - 0
     - +7.1
     - 0
     - 0
     - 4,930
     - :doc:`clock_plan`
   * - 55
     - faeb227
     - ``tfu`` 1.15 GHz
     - layout 30 with the final stage's second limit round, recording run (``--record``), SIGNOFF PASS
     - +23.0
     - 0
     - +6.6
     - 0
     - 0
     - 70,960
     - :doc:`clock_plan`
   * - 56
     - faeb227
     - ``tfu`` 1.15 GHz recovered
     - layout 30 with the final stage's second limit round, recording run (``--record``), SIGNOFF PASS
     - +23.1
     - 0
     - +6.6
     - 0
     - 0
     - 70,960
     - :doc:`clock_plan`

The trial synthesis that set the lane count is in :doc:`trial_synthesis`.
The closure of the top is in :doc:`closure`, and the closing run of release 1.0 in :doc:`release`.
Runs 15 to 18 are the rebuilt pair of release 1.1, whose timing in context and recovery margins are in :doc:`in_context`, and runs 19 to 22 its closing run, in :doc:`release_1_1`.
Runs 23 to 27 are whole sign-off runs with ``--record`` on the clean build of ad86760 (:doc:`release_1_2`): run 23 on the 1.06 GHz tile that came out one site narrower, which later commits no longer build, and runs 24 to 27 on the 1.15 GHz grade.
Run 28 is the 1.06 GHz tile laid out again at the fixed outline of commit 3f59087 in the same clone, signed off there with ``--record``.
Runs 29 to 32 are the 1.06 GHz grade laid out from commit a4be169, with the top against the tile's budget views and the new tile budgets, in the working build at 8 threads, signed off there with ``--record`` (:doc:`release_1_2`), and runs 33 and 34 the 1.15 GHz tile laid out from commit afa7ae6, closed and recovered, likewise (run 34 with the recovered tile's goals at run 33's closed figures).
Run 35 is the 1.15 GHz top laid out from commit a433b4b, and runs 36 and 37 the one laid out from commit 3c06a32 against the tile of run 33, closed and recovered, in the working build at 8 threads.
Runs 38 to 45 are the release run of release 1.2: one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of e8060f6, both grades, closed and recovered (:doc:`release_1_2`, "The release run").
Runs 46 and 47 are the first two whole runs of the recording run of layout 26 of the clock plan (:doc:`clock_plan`), which was stopped after run 47's drc fault; the figures that run 47 wrote to ``signoff.csv`` were taken back.
Runs 48 to 56 are whole sign-off runs with ``--record`` of layout 30 (runs 55 and 56 with the final stage of faeb227) of the clock plan (:doc:`clock_plan`, "Layouts 29 and 30"), the layout files of ec1a071, in the working build at 8 threads; their excerpts are ``layout_30_signoff.txt``.
