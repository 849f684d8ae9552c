Trial synthesis and the lane count
==================================

The first synthesis of both levels at the slow corner (SS, LVT and RVT, 943 ps) counted the cells unit by unit, to set ``LANES_PER_TILE`` and to check the size estimates of the statement of work (26,000 cells a tile, 18,000 for the top's own logic) and of the architecture (24,000 for the top).
Registers are kept as written, so the counts include every pipeline register.

Tile
----

The tile was synthesized whole by ``make tile-synth``, and each unit once more as its own top with the same libraries and clock, for the breakdown.
Counts of units synthesized alone do not add up exactly to the whole, because the whole is optimized across unit boundaries.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - ``tfu_srgb`` (one colour channel)
     - 1,800
     - 127
     - 233.1
   * - ``tfu_to_half`` (one channel)
     - 331
     - 17
     - 39.1
   * - ``tfu_unpack``
     - 1,033
     - 0
     - 98.4
   * - ``tfu_swizzle``
     - 159
     - 0
     - 19.8
   * - ``tfu_lane`` (three sRGB units, four conversions, unpack, swizzle, pipeline)
     - 9,804
     - 810
     - 1,211.7
   * - ``tfu_out_buffer``
     - 1,322
     - 387
     - 193.6
   * - ``tfu_tile`` with two lanes, whole
     - 21,551
     - 2,015
     - 2,669.8

The lanes are 91% of the tile, so one lane a tile would give about 11,300 cells and two give 21,551.
``LANES_PER_TILE`` stays at 2, the value nearest 26,000 within the accepted range of 1 to 2.
The tile is still 17% under the estimate of 26,000 with the parameter at its largest value.
Nothing was added to make up the difference, and the floorplan is sized from the synthesized area instead (see the specification, section Floorplan).

Top level
---------

The top was synthesized with the tiles and SRAMs as black boxes by ``make top-synth``, and its units were counted the same way.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - descriptor table with its sixteen lookups
     - 5,577
     - 544
   * - crossbar slices (eight)
     - 5,184
     - 400
   * - pass scheduler
     - 3,435
     - 466
   * - fill path
     - 1,047
     - 521
   * - request queue
     - 965
     - 583
   * - SRAM wrappers (eight)
     - 240
     - 64
   * - hold
     - 33
     - 13
   * - ``tfu`` own logic, whole
     - 17,073
     - 2,591

The top's own logic came to 17,073 cells, close to the statement's 18,000 and below the architecture's 24,000 (finding R9), because the read-bus repeaters and hold buffers that the architecture counted are added in layout, not in synthesis.
After placement and repair the top holds 28,346 standard cells besides taps, including 1,853 port buffers and the repeaters.
