First routed pass of both levels
================================

Both levels were taken from placement through scan stitching, clock tree, global and detailed routing, a scripted ECO stage and the GDS merge, and each was given a whole sign-off run.
The sign-off excerpts are in ``tile_signoff_1.txt`` and ``top_signoff_1.txt``, and the covering runs of review findings R8 and R10 in ``top_r8_r10.txt``.

.. image:: top_route.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfu_tile`` (run 2)
     - ``tfu`` (run 3)
   * - setup at SS, func (ps)
     - +21.4
     - +25.9
   * - hold at FF (ps)
     - +9.5
     - +8.9
   * - overflow at global route
     - 0
     - 0
   * - router markers at sign-off
     - 0
     - 81
   * - DRC deck markers
     - 0
     - 8 (V6 spacing, in 153 of 765 windows)
   * - clock latency at SS, skew (ps)
     - 133, 13.8
     - 311, 24.6
   * - power on the workload (mW)
     - 9.36
     - 141.6
   * - static drop, VDD
     - 0.24% of a 1% share
     - 1.95% of a 2% share
   * - cells RVT / LVT / SLVT
     - 58.4% / 41.6% / 0%
     - 76.4% / 14.8% / 8.9%
   * - verdict
     - FAIL on bench checks only (see below), then PASS
     - FAIL: routing, drc, electrical, record; levels open

Tile
----

The tile's two chains of 1,008 and 1,007 flip-flops were stitched by location after global placement, the tree was built from the south-centre pin with bounded skew, and the tile routed on M1 to M6 with no marker.
Its first whole run failed only its bench-driven checks, because the bench was committed while the run was going and the checks built a mix of old and new files.
A second whole run at 6a579d0 passed every check but ``record``, which needs a recorded row of figures, and wrote that row to ``runs/signoff.csv``.
With the row committed, a third whole run at bdcf9af gave SIGNOFF PASS (``tile_signoff_2.txt``).

Top
---

The first detailed route of the top left 68,000 to 111,000 markers.
Three causes were found and fixed before the run recorded here.
Repair of slew and capacitance limits at global route was buffering about 10,000 spine nets, which crowded the spine and cost setup (-27 ps at SS), so that stage now repairs timing alone.
The western SRAMs had an M5 track straight over their pins, and moving them 16 nm east to match the mirrored ones took the markers from 1,613 to 442.
A 50% density cap on the control logic between the SRAM groups took them to 230, and the final stage's extra routing pass to 49.

The SRAM clock pins stayed on the register tree behind their own clock gates, because taking them off the tree for the build and reconnecting them clocked the SRAMs late and gave -184 ps of hold into their inputs.
A BUFx4 on each tile's clock pin puts the tiles' registers about 18 ps after the spine's, which took ``tex_ready`` to ``texel_ready`` from -4 ps after the tree to +25.9 ps at sign-off.

Still failing at the top:

* routing: 80 end-of-line keep-outs on M5 where five lane inputs of each tile are reached by a wire that ends 24 nm past the pin inside the tile's obstruction, which the router's own checker does not count, and one M5 spacing marker next to a VSS strap above the tiles.
* drc: at six places over the tiles the power grid lengthens a top M6 strap, and the top's and the tile's M6-to-M7 via arrays land 38 nm apart.
* electrical: the tree stage's repair had removed the port buffer of ``req_valid``; the final stage now restores it, and a rerun of electrical, slack, clocks and routing passed electrical (setup +24.2 ps).
* record and levels: no recorded row yet for the top, and the tile's report was not yet a pass when the top ran.

Not checked on the rerun layout: drc, lvs, power, drop and the logic checks.
