Release 1.1: the closing sign-off
=================================

Commit bf65288 was cloned into an empty folder and built with one ``make signoff SIGNOFF_ARGS=--release``, which took 83 minutes (layout at eight threads, the sign-off command at twelve jobs).
It rebuilt both levels to GDS with their leakage recovery, ran the sign-off command whole on the four configurations with the release bars, then the project's own checks and the hand-off views.
The machine was a new one, with no build folder from earlier runs.
Each run's record check compared its 16 recorded figures with the rows of runs 15 to 18 in ``signoff.csv`` and found them equal, and every slack, power and drop figure below equals that of runs 15 to 18.
The recovered top's per-check lines, and the last lines of the other three runs, are in ``release_1_1_signoff.txt``.

Verdicts
--------

::

    SIGNOFF PASS tfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tfu_tile-recovery: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfu-recovery: 31 passed; not applicable: antenna, rebuilt, faults

Every run's report gives ``"release": true``, and its ``lock`` check passed: the locked limits and testbench files were compared with the project's copies.

Own checks
----------

::

    PASS scan flush of tfu_tile: 2 chains
    PASS scan flush of tfu: 20 chains
    PASS reset from unknown on the tile rtl, tex_ready low and high
    PASS reset from unknown on the tile netlist, tex_ready low and high
    PASS reset from unknown on the top rtl, tex_ready low and high
    PASS reset from unknown on the top netlist, tex_ready low and high
    PASS flat timing, setup at SS over 0 ps and hold at SS and FF over 0 ps in both modes     (closed pair)
    PASS flat timing, setup at SS over 10 ps and hold at SS and FF over 5 ps in both modes    (recovered pair)
    PASS boundary timing, alone and flat within 3.0 ps (SS:func, SS:shift, FF:func, FF:shift)  (closed pair)
    PASS boundary timing, alone and flat within 3.0 ps (SS:func, SS:shift, FF:func, FF:shift)  (recovered pair)
    PASS model check: closed pair (6_final) with the tile's views
    PASS current: macro own cells 71.12 uW, limit 92.10 uW
    PASS level figures
    PASS views: 24 files, every Liberty read back and every Vt report within its limits
    PASS model check: recovered pair (7_recovery) with the tile's models in build/views/tfu_tile
    PASS model check: macro with the models in build/views/tfu

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, closed (19)
     - top, closed (20)
     - tile, recovered (21)
     - top, recovered (22)
   * - setup at SS, func (ps)
     - +36.8
     - +43.5
     - +15.3
     - +27.0
   * - hold, worst corner (ps)
     - +10.9
     - +8.9
     - +10.9
     - +8.9
   * - static drop, VDD
     - 0.24%
     - 1.49%
     - 0.24%
     - 1.48%
   * - power on the workload (mW)
     - 9.44
     - 140.5
     - 9.37
     - 139.6
   * - leakage, whole level (uW)
     - 11.1
     - 1,063
     - 7.4
     - 1,043
   * - router and judged deck markers
     - 0
     - 0
     - 0
     - 0

Timing in context
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - closed pair
     - recovered pair
     - bound
   * - flat timing, setup at SS (ps)
     - +36.7
     - +15.1
     - +10 for the recovered pair
   * - flat timing, hold at SS and FF (ps)
     - +8.9
     - +8.9
     - +5 for the recovered pair
   * - tile alone against flat, worst difference over the 100 worst register-to-register endpoints of each check in eight copies (ps)
     - 0.03
     - 0.39
     - 3
   * - tile's models against its netlist in the macro, worst arc (ps)
     - 1.7
     - 1.7
     - 5, or 2% above 250 ps
   * - macro's models against both netlists flat, worst arc (ps)
     -
     - 3.8
     - 5, or 2% above 250 ps

The worst flat setup path of the recovered pair lies inside tile 0 (``g_srgb[0].u_srgb.offset_7[2]`` to ``fixed_8[25]``), and the worst hold path at FF in the top's own logic.
The port-fed endpoints of the tile are listed apart by the boundary check, without a bound, since the tile alone times them from budgets; :doc:`in_context` explains their differences.
Leakage at TT of the macro's own cells, eight tiles and the top's own, is 8 x 6.76 + 17.03 = 71.12 uW, against release 1.0's 92.10 uW.
The own cells' Vt shares are RVT 79.6% and SLVT 0.0% in the recovered tile, and RVT 89.6% and SLVT 0.9% in the recovered top.

Not checked
-----------

The top's drc ran the deck on the 153 of 765 windows that the sign-off command samples.
Mutant 29 is caught only by the bound checks of the extra bench, which does not count at a release.
The models were compared at SS and FF in functional mode, not at TT and not in shift mode.

Release table
-------------

This is the table that the README carried for release 1.1, beside the figures of release 1.0.

The RTL is unchanged from release 1.0 (frozen at afe8bb7), and so is the tile's routed database.
This release recovers leakage with margins derived from measured disagreements instead of trial (``doc/plan.rst``, "Timing margins"), and the macro now holds those margins when it is timed flat, as the chip team will time it.
Flat timing, the timing views and the recovery stage used to read the layout tool's own parasitics or to read them after the constraints, which put a path inside a tile 10 ps worse flat than alone and the top 13 ps better in recovery than in sign-off.
All of them now read sign-off's extraction first, and three checks hold the result: the tile alone against its eight copies flat, each timing model against the netlists and parasitics it stands for, and flat timing of the recovered pair against bounds of +10 ps setup and +5 ps hold (``in_context.rst``).
The top was laid out again, because its south-edge pins no longer stand on neighbouring tracks and its tile views changed.
The hand-off views now include a Vt report of each level.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
     - release 1.1
     - source
   * - setup at SS, tile closed / recovered
     - 0 ps
     - +36.8 / +11.1 ps
     - +36.8 / +15.3 ps
     - sign-off
   * - setup at SS, top closed / recovered
     - 0 ps
     - +36.1 / +23.7 ps
     - +43.5 / +27.0 ps
     - sign-off
   * - hold, worst corner, tile / top, recovered
     - 0 ps
     - +10.9 / +8.9 ps
     - +10.9 / +8.9 ps
     - sign-off
   * - flat timing of the closed pair, setup at SS / hold
     - 0 ps
     - +26.0 / +10.1 ps
     - +36.7 / +8.9 ps
     - ``make checks``
   * - flat timing of the recovered pair, setup at SS / hold
     - +10 / +5 ps
     - +0.9 / +9.9 ps
     - +15.1 / +8.9 ps
     - ``make checks``
   * - tile alone against flat, worst of 100 endpoints in 8 copies, closed / recovered
     - 3 ps
     - 10.35 ps
     - 0.03 / 0.39 ps
     - ``make checks``
   * - timing models against netlists, worst arc, tile / macro
     - 5 ps or 2%
     - not checked
     - 1.7 / 3.8 ps
     - ``make views``
   * - recovery margin, setup, tile / top
     -
     - 10 / 40 ps
     - 14 / 25 ps
     - ``doc/plan.rst``
   * - RVT share, tile / top's own cells, recovered
     - 33% at least
     - 80.1% / 88.2%
     - 79.6% / 89.6%
     - ``make recovery``
   * - SLVT share, top's own cells, closed / recovered
     - 32% at most
     - 12.8% / 3.3%
     - 4.4% / 0.9%
     - ``make recovery``
   * - leakage at TT of the macro's own cells (8 tiles + top)
     - release 1.0's
     - 92.10 uW (8 x 6.68 + 38.66)
     - 71.12 uW (8 x 6.76 + 17.03)
     - ``make checks``
   * - leakage at TT, recovered tile / whole macro
     - 1.054 mW for the macro
     - 7.32 / 1,054 uW
     - 7.41 / 1,043 uW
     - sign-off
   * - power on the workload at TT, recovered tile / macro
     -
     - 9.37 / 139.7 mW
     - 9.37 / 139.6 mW
     - sign-off
   * - static IR drop, top recovered (VDD)
     - 2%
     - 1.57%
     - 1.48%
     - sign-off
   * - die area, tile / top
     - 4,950 / 71,100 um2
     - 4,930 / 70,960 um2
     - 4,930 / 70,960 um2
     - sign-off
   * - placed cells, tile / top's own / macro
     - about 226,000
     - 23,001 / 35,119 / 219,127
     - 23,001 / 33,854 / 217,862
     - sign-off
