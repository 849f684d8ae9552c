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
