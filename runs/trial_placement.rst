Trial placement of both levels
==============================

Both levels were placed at 943 ps on their designed floorplans, with scan flip-flops swapped in after the floorplan, the clock gates kept, 5% OCV and 30 ps of setup uncertainty.
The run started from a clean build folder at commit f6d1394 (``make tile-repair top-repair``, four threads), and the top used the tile's abstract and its timing views from the same run.

.. image:: top_place.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - utilization
     - WNS after global placement (ps)
     - WNS / TNS after repair (ps)
     - SLVT
   * - ``tfu_tile``
     - 21,551
     - 22,986
     - 0.641
     - +19.6
     - +38.1 / 0
     - 0
   * - ``tfu``
     - 17,089
     - 30,843
     - 0.651
     - -229.6
     - +12.3 / 0
     - 0

The tile's core is 55.08 um by 82.62 um and its die 57.78 um by 85.32 um.
The top's die is 501.6 um by 141.5 um, derived in the floorplan script from the tile's abstract, the 4 um channels and the 48 um spine.
That is wider than the architecture's 460 um because the tile came out 57.8 um wide rather than 53 um.
The top's utilization counts the SRAMs and tiles, and its movable cells fill 23.6% of the rows.
Placed cell counts include the taps and end caps (920 in the tile, 2,481 in the top).

Worst paths
-----------

In the tile every one of the twenty worst paths lies inside the sRGB units, 15 to 21 cells deep:

.. code-block:: text

   slack_ps depth startpoint                                   endpoint
   38.1     17    g_lane[0].u_lane.g_srgb[2].u_srgb.offset_7[3] g_lane[0].u_lane.g_srgb[2].u_srgb.fixed_8[23]
   39.6     20    g_lane[1].u_lane.g_srgb[1].u_srgb.value_6[1]  g_lane[1].u_lane.g_srgb[1].u_srgb.addend_7[4]

At the top the worst paths run from the ``tex_ready`` port to every tile's ``texel_ready`` pin, followed by the request queue's ready:

.. code-block:: text

   slack_ps depth startpoint                endpoint
   12.3     4                               g_tile[0].u_tile/texel_ready
   19.8     4                               g_tile[7].u_tile/texel_ready
   44.8     24    u_request.read_slot       u_request.req_ready

``tex_ready`` must reach all eight tiles, about 240 um of wire along the north edge, where the architecture assumed a few micrometres to one tile.
The tile's view charges 253 ps of setup on ``texel_ready``, which is the output buffer's pop and clock-gate enable.
The path meets with 12 ps to spare at placement, and it is the first to watch after the clock tree.

SRAM read path (finding R10)
----------------------------

.. code-block:: text

   g_ram[0].u_ram.u_regfile to g_tile[7].u_tile: 366 um from the pin face to the farthest lane_word pin
       239.8  rdata_out[11] (fakeregfile_128x64)
   ... seven repeaters ...
       714.5  g_tile[7].u_tile/lane_word[75]
       838.5  data required time (74.5 ps setup in the tile's view)
       124.0  slack (MET)

The mirror path, SRAM 7 to tile 0 over 374 um, has 130 ps of slack.
The SRAM's clock to output is 240 ps with the 10% derate, the repeaters take 356 ps, the word select 112 ps and the tile's input 74.5 ps.
The architecture's estimate was 675 ps for 335 um with skew and OCV, against 714.5 ps of arrival here with an ideal clock.

Not checked
-----------

Clock trees, routing, hold, parasitic extraction and the sign-off timing were not run.
Timing uses the platform's average wire RC, so whether the router puts the long spine nets on M4 and above is not yet known.
Scan chains are swapped in but not stitched.
