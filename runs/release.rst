Release 1.0: the closing sign-off
=================================

Commit be5907e was cloned into an empty folder and built with one ``make signoff``, which took 59 minutes.
It rebuilt both levels to GDS with their leakage recovery at eight threads, ran the sign-off command whole on the four configurations, then the project's own checks and the hand-off views.
The DEF and GDS of every level, closed and recovered, came out byte for byte equal to those that the recording runs 7 to 10 had signed, so the recorded rows compared exactly.

Verdicts
--------

::

    SIGNOFF PASS tfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tfu_tile-recovery: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfu-recovery: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
----------

::

    PASS flat timing, setup at SS and hold at SS and FF in both modes   (closed pair)
    PASS flat timing, setup at SS and hold at SS and FF in both modes   (recovered pair)
    PASS level figures
    PASS reset from unknown on the tile netlist, tex_ready low and high
    PASS reset from unknown on the tile rtl, tex_ready low and high
    PASS reset from unknown on the top netlist, tex_ready low and high
    PASS reset from unknown on the top rtl, tex_ready low and high
    PASS scan flush of tfu: 20 chains
    PASS scan flush of tfu_tile: 2 chains
    PASS views: 22 files, every Liberty read back

Flat timing of the closed pair read setup +26.0 ps at SS and hold +10.1 ps at FF, and of the recovered pair +0.9 ps and +9.9 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, closed (11)
     - top, closed (12)
     - tile, recovered (13)
     - top, recovered (14)
   * - setup at SS, func (ps)
     - +36.8
     - +36.1
     - +11.1
     - +23.7
   * - hold, worst corner (ps)
     - +10.9
     - +9.1
     - +10.9
     - +8.9
   * - static drop, VDD
     - 0.24%
     - 1.59%
     - 0.24%
     - 1.57%
   * - power on the workload (mW)
     - 9.44
     - 140.8
     - 9.37
     - 139.7
   * - leakage, whole level (uW)
     - 11.1
     - 1,106
     - 7.3
     - 1,054
   * - router and judged deck markers
     - 0
     - 0
     - 0
     - 0

Release bars
------------

``signoff run signoff/NAME.toml --release`` then ran on each configuration, on the same clean build and one at a time::

    SIGNOFF PASS tfu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tfu_tile-recovery: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfu-recovery: 31 passed; not applicable: antenna, rebuilt, faults

Not checked
-----------

The top's drc ran the deck on the 153 of 765 windows that the sign-off command samples.
Mutant 29 is caught only by the bound checks of the extra bench, which does not count at a release.
Flat timing of the recovered pair leaves +0.9 ps of setup at SS, inside tile 1.

Release table
-------------

This is the table that the README carried for release 1.0.
Figures come from this run's sign-off reports unless the source column says otherwise.
The delivered macro is the recovered pair, and the closed pair is what recovery started from.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - tile, closed
     - tile, recovered
     - top, closed
     - top, recovered
     - source
   * - setup at SS, func
     - 943 ps, 5% OCV, 30 ps
     - +36.8 ps
     - +11.1 ps
     - +36.1 ps
     - +23.7 ps
     - runs 11 to 14
   * - setup at SS, shift
     - 10 ns
     - +4,669 ps
     - +4,669 ps
     - +4,543 ps
     - +4,504 ps
     - runs 11 to 14
   * - hold, worst of SS, TT and FF, both modes
     - 0 ps
     - +10.9 ps (FF)
     - +10.9 ps (FF)
     - +9.1 ps (FF)
     - +8.9 ps (FF)
     - runs 11 to 14
   * - flat timing of the pair, setup at SS
     - 0 ps
     -
     -
     - +26.0 ps
     - +0.9 ps (inside tile 1)
     - ``make checks``
   * - flat timing of the pair, hold at SS and FF
     - 0 ps
     -
     -
     - +10.1 ps (FF)
     - +9.9 ps (FF)
     - ``make checks``
   * - static IR drop
     - tile 1%, top 2%
     - 0.24%
     - 0.24%
     - 1.59% (VDD)
     - 1.57% (VDD)
     - runs 11 to 14
   * - power on the workload at TT
     -
     - 9.44 mW
     - 9.37 mW
     - 140.8 mW
     - 139.7 mW
     - runs 11 to 14
   * - leakage at TT, whole level with its SRAMs and tiles
     - not above the closed run's
     - 11.1 uW
     - 7.3 uW
     - 1,106 uW
     - 1,054 uW
     - runs 11 to 14
   * - leakage at TT of the level's own cells
     -
     - 9.84 uW
     - 6.68 uW
     - 121.8 uW
     - 38.7 uW
     - ``make recovery``
   * - RVT share of the level's own cells
     - 33% at least after recovery
     - 60.5%
     - 80.1%
     - 72.6%
     - 88.2%
     - ``make recovery``
   * - SLVT share
     - 32% at most
     - 0%
     - 0%
     - 12.8%
     - 3.3%
     - ``make recovery``
   * - die area
     - tile 4,950 um2, top 71,100 um2
     - 4,930 um2
     - 4,930 um2
     - 70,960 um2
     - 70,960 um2
     - runs 11 to 14
   * - synthesized cells
     - tile 26,000, top 18,000
     - 21,551
     - 21,551
     - 16,933 own
     - 16,933 own
     - runs 11, 12
   * - placed cells
     - about 226,000 in all
     - 23,001
     - 23,001
     - 35,119 own, 219,127 with the tiles
     - same
     - runs 11, 12
   * - logic cells of every level (``all_levels_cells``)
     -
     - 21,548
     - 21,548
     - 189,311
     - 189,311
     - run 12
   * - routing
     - tile M6, top M7 with M9 supply
     - no marker
     - no marker
     - no marker
     - no marker
     - runs 11 to 14
   * - DRC
     - no class beyond a stock block's
     - clean
     - clean
     - clean in the sampled windows
     - clean in the sampled windows
     - runs 11 to 14
   * - clock insertion and skew at SS
     -
     - 132 ps, 8.6 ps
     - same
     - 326 ps, 34.6 ps
     - same
     - runs 11, 12
   * - latency, one- and two-pass streams
     - 13 cycles at most
     - 13 (bench ``FIGURE latency_cycles``)
     -
     -
     -
     - bench
   * - throughput, 32-bit texels
     - 95% of the lanes
     - 100% (bench ``FIGURE lane_throughput_pct``)
     -
     -
     -
     - bench

The top's placed cells with the tiles are its own 35,119 and eight tiles of 23,001, without fill, decap and tap cells, against the statement's estimate of about 226,000.
At release 1.0, ``make checks`` ran scan flush at both levels, the four-state reset check, flat timing of the closed and of the recovered pair across the hierarchy, and the level figures.
The sign-off's drc check runs the deck on 153 of the top's 765 windows, as it samples them, and the windows it skips are not checked.
``closure.rst`` follows the top from its first failing run to the pass, and the integration notes for the chip team are in ``doc/integration.rst``.
