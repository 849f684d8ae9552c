Release 1.1: timing in context and recovery margins by plan
============================================================

Release 1.0 left three disagreements without a cause.
Flat timing of the recovered pair read +0.9 ps of setup at SS inside tile 1, where the recovered tile alone read +11.1 ps.
Flat timing read the SRAM read bus into the tiles 28 ps worse than the top's sign-off did through the tile's timing view.
And the recovery stage read a port path into a clock gate 17.5 ps better than sign-off, so the top kept 40 ps of setup.
All three came from two faults in the timing that judged the design, not in the design itself.

Cause
-----

Sign-off extracts the layout in OpenROAD.
Flat timing and the timing views read the layout tool's own SPEF (``STAGE.spef``), which gives other capacitances: on the tile's worst path every net carried a little more, and the data path came out 5.6 ps longer.
Timed flat with OpenROAD's extraction of both levels (``STAGE.rcx.spef``, which equals sign-off's file after the header), the same path in tile 1 reads +11.06 ps::

    flat, layout tool's SPEF   g_tile[1].u_tile/.../fixed_8[25]$_DFF_P_/D     5.53 slack (MET)
    flat, OpenROAD's SPEF      g_tile[1].u_tile/.../fixed_8[25]$_DFF_P_/D    11.06 slack (MET)
    tile alone, sign-off       g_lane[1].u_lane.g_srgb[1].u_srgb.fixed_8[25]  0.0111 slack (MET)

On the long read bus the two extractions differ by up to 29 ps a pin, which is the 28 ps of release 1.0: timed both ways on OpenROAD's extraction, ``lane_word[45]`` of tile 5 reads +36.93 ps through the tile's model and +36.47 ps flat.

The second fault was the order of reading.
Port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read.
The recovery stage and flat timing read their constraints before their parasitics, so the register was chosen on unextracted wires.
On release 1.0's recovered top the stage read +36.9 ps of setup where sign-off read +23.7; read after the parasitics, it reads +23.84.

Fix
---

``flow/scripts/extract.tcl`` extracts each closed and recovered database as sign-off does, once, and the recovery stage, the timing views of both levels, flat timing, the level figures and the new checks read that file before their constraints.
Three checks now hold the result:

* ``make boundary-timing`` and ``boundary-timing-recovery`` time the tile's 100 worst register-to-register setup and hold endpoints alone and in each of the eight copies flat, at SS and FF in both modes, and fail past 3 ps.
* ``make model-check`` and ``model-check-closed`` compare each level's timing models with the netlists and OpenROAD's extraction, arc by arc, and fail past 5 ps or 2%.
* ``flow/scripts/stage_agreement.py`` sets the recovery stage's worst port and register paths against sign-off's endpoint slacks.

Each was seen to fail: the boundary check by 10.35 ps in tile 1 with the layout tool's SPEF on the flat side, the model check by 9.2 ps on a tile model whose ``lane_word[64]`` setup was raised by 10 ps (``make checks-cases``).

The tile's database did not change.
The top was laid out again, since its pins moved (R-1.0-4) and the tile's views it is laid out against now come from OpenROAD's extraction.
It came out with 33,854 cells of its own against 35,119, 4.4% SLVT against 12.8%, and +43.5 ps of setup in the stage's timing.

Margins
-------

With the disagreements measured, the margins were derived in ``doc/plan.rst`` ("Timing margins") rather than tried: 14 ps of setup at the tile, 25 ps at the top and 7 ps of hold at both.
One term is large: flat timing of the macro takes its port budgets' reference register from all 18,711 registers, while the top's sign-off sees only its 2,591 own, and the flat reference is clocked 10.6 ps later.
Paths from the top's inputs therefore read 10.6 ps worse flat (``rst_n`` into tile 0: +18.7 ps through the tile's model, +7.3 ps flat at a 15 ps margin, which first showed the term).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 build
     - from
   * - tile alone against flat, worst of 100 endpoints x 8 copies
     - 10.35 ps (layout tool's SPEF)
     - 0.03 ps closed, 0.39 ps recovered
     - ``make boundary-timing``, ``boundary-timing-recovery``
   * - tile model against netlist, worst arc
     - up to 29 ps on ``lane_word`` (mixed extractions)
     - 1.7 ps
     - ``make model-check``
   * - macro model against both netlists flat, worst arc
     - 11.0 ps (model written from the layout tool's SPEF)
     - 3.8 ps
     - ``make model-check``
   * - recovery stage against sign-off, recovered top's worst path
     - 13.2 ps
     - 0.4 ps (``req_valid`` into a clock gate)
     - ``stage_agreement.py``
   * - setup margin, tile / top
     - 10 / 40 ps
     - 14 / 25 ps
     - ``flow/*/recovery_settings.tcl``
   * - recovered tile alone, setup at SS
     - +11.1 ps
     - +15.3 ps
     - ``signoff run --only slack``
   * - recovered top, setup at SS
     - +23.7 ps
     - +27.0 ps
     - ``signoff run --only slack``
   * - flat timing of the recovered pair, setup at SS / hold at FF
     - +0.9 / +9.9 ps
     - +15.1 / +8.9 ps
     - ``make flat-timing-recovery``
   * - RVT share, tile / top's own cells
     - 80.1% / 88.2%
     - 79.6% / 89.6%
     - ``reports/7_recovery.vt.rpt``
   * - leakage at TT of the macro's own cells
     - 92.10 uW
     - 71.12 uW
     - ``make macro-leakage``

The leakage row comes from one run of ``flow/scripts/macro_leakage.py`` on both builds, release 1.0 rebuilt from be5907e into an empty folder (its DEF files equal release 1.0's byte for byte)::

    build           tile own   8 tiles   top own  macro own   tile so     top so
    release_1.1         6.76     54.09     17.03      71.12         -          -
    release_1.0         6.68     53.44     38.66      92.10      7.32    1054.34

The tile leaks 0.08 uW more at its wider margin, and the top 21.6 uW less, mostly because the rebuilt top starts with 3,000 fewer SLVT cells.

Not checked
-----------

The boundary check covers the tile's 100 worst endpoints of each kind.
Beyond them, with 3,000 endpoints on release 1.0's pair, three paths with about 190 ps of slack read up to 7.0 ps apart between copies, where the layout tool's timer picks another arc of one AO332x1 cell in some copies; sign-off's timer reads all eight copies alike.
The port-fed endpoints of the tile are listed by the boundary check without a bound, since the tile alone times them against its budgets; the top's path into ``lane_word`` arrives up to 88 ps later than the tile's 630 ps budget and still meets timing flat.
