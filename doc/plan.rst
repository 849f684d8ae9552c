Texel conversion stage: specification
======================================

The texel conversion stage sits in each texture unit between the texture cache and the bilinear lerp trees.
Cache line returns are written into a staging buffer of 128 lines held in eight SRAMs.
A request names the sixteen texels of one quad's bilinear footprint by line, byte offset and format descriptor.
The block reads the words that hold them, routes each word to a lane, unpacks the texel, converts every channel to FP16, linearizes sRGB colour channels and applies the descriptor's swizzle.
The sixteen RGBA FP16 texels leave together as one 1,024-bit beat.

The block is one ASAP7 hard macro clocked at 1.06 GHz (943 ps) by ``clk``.
It is built as eight identical hardened tiles (``tfu_tile``), each with two lanes, and a top level (``tfu``) that holds the staging SRAMs, the request queue, the descriptor table, the pass scheduler and the crossbar.
Ports and their timing are in :doc:`interface`.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - staged lines
     - 128 lines of 64 bytes, in eight 128x64 SRAMs
   * - texels a request
     - 16
   * - lanes
     - 16, two in each of eight tiles (``LANES_PER_TILE`` = 2)
   * - descriptors
     - 32, held in flip-flops
   * - output buffer
     - 2 beats in each tile
   * - latency, request accepted to texels taken
     - 10 cycles plus the edge of the request's last pass (11 for a lone single-pass request)
   * - tile outline
     - 57.78 um by 85.32 um (4,930 um2), at most 4,950 um2
   * - macro outline
     - 501.552 um by 141.48 um (70,960 um2), at most 71,100 um2
   * - tile cells
     - 21,551 synthesized, 23,001 placed without fill, decap and tap cells (estimate 26,000)
   * - top's own cells
     - 16,994 synthesized, 33,854 placed without fill, decap and tap cells (estimate 18,000)
   * - macro cells
     - 217,862 placed, the top's own and eight tiles (estimate about 226,000)

The cells that layout adds to each level, by kind, come from ``make cell-kinds`` (``flow/scripts/cell_kinds.py``, part of ``make checks``) on the recovered databases of the working build: the 1.06 GHz grade laid out from a4be169 (runs 29 to 32 in ``runs/README.rst``) and the 1.15 GHz grade's tile of afa7ae6 (runs 33 and 34) with its top laid out from 3c06a32 (``runs/release_1_2.rst``).
The script sorts the placed cells by their names and masters against the synthesized netlist.
Recovery changes flavours only, so the closed databases give the same counts but for the Vt column.

.. list-table::
   :header-rows: 1

   * - cells
     - tile, 1.06 GHz
     - top's own, 1.06 GHz
     - tile, 1.15 GHz
     - top's own, 1.15 GHz
   * - synthesized
     - 21,400
     - 16,940
     - 22,592
     - 16,996
   * - removed by layout
     - 696
     - 271
     - 5,955
     - 5,355
   * - kept, resized
     - 655
     - 2,087
     - 834
     - 1,152
   * - kept, Vt changed only
     - 4,348
     - 2,333
     - 3,899
     - 2,022
   * - kept, swapped to scan flip-flops
     - 2,015
     - 2,591
     - 2,015
     - 2,591
   * - port buffers
     - 309
     - 1,835
     - 307
     - 1,762
   * - repair_design buffers, timing-driven placement
     - 257
     - 5,839
     - 243
     - 0
   * - repair_design buffers, repair stages
     - 0
     - 391
     - 0
     - 3,745
   * - repair_timing buffers
     - 556
     - 539
     - 393
     - 7,359
   * - repair_timing rebuilt logic
     - 669
     - 164
     - 6,788
     - 6,246
   * - hold buffers
     - 181
     - 7,546
     - 244
     - 8,313
   * - clock tree buffers
     - 109
     - 241
     - 98
     - 289
   * - tie cells
     - 0
     - 526
     - 0
     - 526
   * - other
     - 0
     - 0
     - 0
     - 8
   * - added by layout
     - 2,081
     - 17,081
     - 8,073
     - 28,248
   * - placed without fill, decap and tap cells
     - 22,785
     - 33,750
     - 24,710
     - 39,889

The top grows from about 17,000 synthesized cells to 34,000 to 40,000 placed, mostly in repair buffers on the long wires of the spine, hold buffers behind the SRAMs' and tiles' short paths, and port buffers.
At 1.15 GHz the repairs rebuild logic and add timing buffers instead of the timing-driven placement's buffers, in the tile too, where 6,788 cells are rebuilt logic against 669 at 1.06 GHz.
The eight cells listed as other at the 1.15 GHz top are buffers named ``wire*``, which the final stage's round on the routed wires puts on long wires at their limits, and which ``cell_kinds.py`` does not yet sort.

Staging buffer
--------------

Byte ``j`` of a cache line travels in ``fill_data[8j+7:8j]``.
SRAM ``m`` holds bytes ``8m`` to ``8m+7`` of every staged line at address ``line``, so one fill writes all eight SRAMs at the same address.
A fill accepted at edge 0 is written at edge 1, and a request accepted at edge 0 reads at edge 2 at the earliest.
A request therefore sees every fill accepted in the same cycle or earlier.

The cache must not refill a line that an accepted request names until that request's beat has been taken.
If it does, the texels read from that line are undefined, and nothing else is affected.
The staging SRAMs are not cleared by reset.
An SRAM's read data is valid only in the cycle after a rising edge of its read clock with the read enable high, so a word that the lanes do not take at the next edge must be read again.

Requests and descriptors
------------------------

A request carries sixteen 18-bit texel fields, texel ``i`` in ``req_data[18i+17:18i]``.

.. list-table::
   :header-rows: 1

   * - bits of the field
     - name
     - meaning
   * - 6:0
     - line
     - staged line that holds the texel
   * - 12:7
     - offset
     - byte offset of the texel in the line
   * - 17:13
     - descriptor
     - index into the descriptor table

A texel of 8, 16, 32 or 64 bits is aligned to its own size, so the offset bits below that size are ignored.
The texel then lies in word ``offset[5:3]`` of the line, that is in SRAM ``offset[5:3]``, starting at byte ``offset[2:0]`` with the ignored bits cleared.
Bytes are little-endian: the texel's bit 0 is bit 0 of its lowest byte.

With ``req_config`` high the packet writes one descriptor instead.

.. list-table::
   :header-rows: 1

   * - bits of ``req_data``
     - name
   * - 4:0
     - descriptor index
   * - 8:5
     - format
   * - 20:9
     - swizzle: select of R in 11:9, G in 14:12, B in 17:15, A in 20:18
   * - 21
     - sRGB
   * - 287:22
     - ignored

A descriptor is stored as 17 bits, ``{srgb, swizzle[11:0], format[3:0]}``.
All 32 descriptors reset to zero, which reads as format R8 UNORM with every output channel taken from R and no sRGB.

Formats
-------

.. list-table::
   :header-rows: 1

   * - code
     - format
     - bits
     - channels (bit fields of the texel)
   * - 0
     - R8 UNORM
     - 8
     - R 7:0
   * - 1
     - RG8 UNORM
     - 16
     - R 7:0, G 15:8
   * - 2
     - RGBA8 UNORM
     - 32
     - R 7:0, G 15:8, B 23:16, A 31:24
   * - 3
     - RGBA8 SNORM
     - 32
     - R 7:0, G 15:8, B 23:16, A 31:24
   * - 4
     - B5G6R5 UNORM
     - 16
     - B 4:0, G 10:5, R 15:11
   * - 5
     - RGB5A1 UNORM
     - 16
     - R 4:0, G 9:5, B 14:10, A 15
   * - 6
     - RGB10A2 UNORM
     - 32
     - R 9:0, G 19:10, B 29:20, A 31:30
   * - 7
     - RG16 UNORM
     - 32
     - R 15:0, G 31:16
   * - 8
     - RGBA16 SNORM
     - 64
     - R 15:0, G 31:16, B 47:32, A 63:48
   * - 9
     - RGBA16 FLOAT
     - 64
     - R 15:0, G 31:16, B 47:32, A 63:48
   * - 10
     - R32 FLOAT
     - 32
     - R 31:0
   * - 11
     - RG32 FLOAT
     - 64
     - R 31:0, G 63:32
   * - 12
     - RGB9E5 FLOAT
     - 32
     - R mantissa 8:0, G mantissa 17:9, B mantissa 26:18, shared exponent 31:27
   * - 13
     - RG11B10 FLOAT
     - 32
     - R 10:0, G 21:11, B 31:22
   * - 14, 15
     - reserved
     - 8
     - none: the output texel is zero in all 64 bits, whatever the swizzle

A channel that the format lacks reads 0.0 (``16'h0000``) for R, G and B and 1.0 (``16'h3c00``) for A.

Conversion to FP16
------------------

Every channel is converted to IEEE binary16 with round to nearest, ties to even (RNE).

* UNORM of ``k`` bits maps code ``n`` to ``n / (2^k - 1)``.
  The quotient is never a tie, so RNE is round to nearest.
  Code 0 gives ``+0.0`` and the largest code gives exactly 1.0.
  Small 16-bit codes give subnormals (code 1 of RG16 is ``2^-16`` to within 0.002%, so it gives ``16'h0100``).
* SNORM of ``k`` bits maps the two's complement code ``n`` to ``n / (2^(k-1) - 1)``, and the lowest code ``-2^(k-1)`` to -1.0 (``16'hbc00``).
  Code 0 gives ``+0.0``.
* RGBA16 FLOAT channels pass unchanged, NaN payloads and signalling NaNs included.
* R32 and RG32 FLOAT channels narrow by RNE.
  A finite result whose magnitude rounds to ``2^16`` or more becomes infinity of its sign.
  Results below ``2^-14`` become FP16 subnormals, rounded at ``2^-25``, or a zero of the input's sign.
  FP32 subnormals therefore give signed zeros.
  Infinities stay infinities.
  A NaN becomes a quiet NaN of the same sign with mantissa ``{1'b1, m32[21:13]}``.
* The 11-bit and 10-bit floats of RG11B10 have no sign, a 5-bit exponent with the FP16 bias of 15, and 6 or 5 mantissa bits.
  They extend to ``{1'b0, e, m, 4'b0000}`` and ``{1'b0, e, m, 5'b00000}``, so infinities and NaNs keep their class.
* RGB9E5 gives each channel the value ``m * 2^(e - 24)`` for its 9-bit mantissa ``m`` and the shared exponent ``e``.
  Every such value is exact in FP16 (normal or subnormal), and ``e = 31`` is an ordinary exponent.

sRGB linearization
------------------

With the descriptor's sRGB bit set, the R, G and B channels of the UNORM formats (codes 0, 1, 2, 4, 5, 6 and 7) are linearized after their conversion to FP16.
The bit is ignored for every other format and never touches A.
The input ``x`` is the channel's FP16 value, which lies in [0, 1].
The result approximates the sRGB transfer function, ``x / 12.92`` for ``x <= 0.04045`` and ``((x + 0.055) / 1.055)^2.4`` above.
It is computed exactly as follows, with integer arithmetic and ``>>`` truncating.

1. For ``x = 1.0`` (``16'h3c00``) the result is ``16'h3c00``.
2. Otherwise ``X = x * 2^24``, a 25-bit integer that is exact for every FP16 value in [0, 1).
3. If ``X <= 678638`` (the threshold ``floor(0.04045 * 2^24)``), ``Y = (X * 81159) >> 16``, where 81159 is ``round(2^20 / 12.92)``.
4. Otherwise the segment is ``s = X[23:19]`` (1 to 31) and the offset in it is ``d = X[18:9]``.
   Bits 8:0 of ``X`` are zero here.
   With the segment's coefficients ``A``, ``B`` and ``C`` from the table below,
   ``Y = A + ((d * (B + ((C * d) >> 10))) >> 10)``.
5. ``Y`` is a fixed-point value with 28 fraction bits.
   The result is ``Y * 2^-28`` rounded to FP16 by RNE, where the bits of ``Y`` below the rounding position alone decide the sticky bit.

The coefficients were fitted by least squares over each segment's offsets, and ``A`` was then moved by the mean error of the integer evaluation.
``model/srgb_coeffs.py`` computes them and writes both the table and the ROM (``rtl/tfu_srgb_rom.sv``).
Over all 15,361 FP16 inputs in [0, 1], the largest error against the exact sRGB function is 0.723 units in the last place of the result, at input ``16'h2c04`` (``python3 model/tfu_model.py --srgb-error`` prints it).

.. include:: srgb_segments.rst

Swizzle
-------

The swizzle is applied last.
Each output channel takes the select in its own 3-bit field of the descriptor.

.. list-table::
   :header-rows: 1

   * - select
     - output channel
   * - 0, 1, 2, 3
     - converted R, G, B, A
   * - 4
     - 0.0 (``16'h0000``)
   * - 5
     - 1.0 (``16'h3c00``)
   * - 6, 7
     - 0.0

The output texel is ``{A, B, G, R}``, with R in bits 15:0.

Passes
------

Each SRAM reads one 64-bit word a cycle, so a request is issued as one or more passes.
Texel ``i`` goes to lane ``i`` (tile ``i / 2``).
A pass is formed from the request's unserved texels in index order: texel ``i`` joins the pass unless its lane already holds a texel in this pass, or another texel in the pass already reads a different line from the same SRAM.
With two lanes a tile the lane rule never binds, so for each SRAM the lowest-numbered unserved texel that needs it chooses the line, and every unserved texel that needs the same SRAM and line is served with it.
A request takes as many passes as the largest number of distinct lines that it needs from one SRAM.
A quad of texels of 32 bits or less spread over the eight words of a line takes one pass, and a quad of 64-bit texels at least two.

Pipeline
--------

Edge 0 is the edge at which a request is accepted.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
     - work in the cycle before
   * - 0
     - request queue
     - top
     - port capture
   * - 1
     - pass register
     - top
     - pass forming, descriptor lookup, SRAM addresses, lane word selects
   * - 2
     - SRAM address, crossbar controls
     - top
     - SRAM address and read enable, lane controls to the crossbar slices
   * - 3
     - lane input
     - tile
     - read data along the spine, 8:1 word select, into the tile
   * - 4
     - unpacked
     - tile
     - texel extraction by offset and size, channel split
   * - 5, 6
     - converted
     - tile
     - UNORM, SNORM, float and shared exponent to FP16
   * - 7, 8, 9
     - linearized
     - tile
     - sRGB segment select and two multiply-adds, rounding to FP16
   * - 10
     - output buffer
     - tile
     - swizzle, beat assembly, ``texel_valid``

The first pass of the request at the head of the queue issues at the edge after it became the head, and one pass issues at every edge after that until the last.
A configuration packet at the head takes one such slot and writes the table at that edge.
The beat of a request whose last pass issues at edge ``e`` is offered from edge ``e + 9`` and taken at edge ``e + 10`` if ``tex_ready`` is high.
Without backpressure a lone single-pass request is taken 11 cycles after it was accepted, and every request in a steady stream of one-pass or of two-pass requests within 13.

Hold and output buffer
----------------------

Each tile's output buffer holds up to two beats.
The pipeline holds when the buffer is full.
Every partition computes that same condition from its own registers: a tile from its buffer count, the top from a copy of the count one cycle late together with the registered ``tex_ready`` and the beat that entered.
While the pipeline holds, no stage advances, and each SRAM reads again the line of its last read, so the word waiting for the lane input registers stays valid.
``tex_ready`` pops the output buffer in its own cycle, so a beat is offered every cycle while ``tex_ready`` stays high.

Reset
-----

``rst_n`` is synchronous and active low.
At the first edge that samples it low, ``req_ready``, ``fill_ready`` and the output buffers' valid bits clear, and any fill or packet accepted at that edge is discarded along with the work in flight.
A beat taken at that edge was offered from registers before it and is delivered.
The rest of the logic resets from a registered copy at the next edge.
While that copy is low, every clock gate is enabled and the hold is forced low.
``rst_n`` must be held low for at least two cycles.
If ``rst_n`` is first sampled high at edge ``H``, ``req_ready`` and ``fill_ready`` rise after edge ``H + 1``, and the first transfer on either port is accepted at edge ``H + 2``.
The descriptor table resets to zero and the staging SRAMs keep undefined contents.

Output buffer depth
-------------------

The hold must be a function of registers, so it cannot see ``tex_ready`` in the cycle that it acts on.
With one entry the pipeline would have to hold whenever a beat waits, even when that beat is taken in the same cycle, and a steady stream would run at half rate.
With two entries and ``hold = (count == 2)``, a beat can enter at every edge where the count is 0 or 1, so the count never passes 2.
While ``tex_ready`` stays high, every beat is taken one cycle after it enters, the count stays at 1 or below and the pipeline never holds.
Two entries is therefore the smallest depth that gives full rate, and the one built.

The top computes the same count one cycle late from three registers: the registered ``tex_ready``, the count at the previous edge and whether a beat entered then.
``count = count_late + entered - (count_late > 0 and ready_q)`` is a few gates deep, and every tile and the top see the same hold in the same cycle.

Floorplan
---------

Each tile is one lane pair with its output buffer.
Data flows north: the lane inputs enter on the south edge (lane 0 west, lane 1 east), the texel outputs and ``texel_ready`` leave on the north edge, and the clock pin is at the centre of the south edge.
The tile is 1 wide by 1.5 tall at 62% starting utilization (the floorplan check holds both grades to 0.62 within 0.03; the 1.15 GHz grade misses it, see "The 1.15 GHz grade"), and routes on M1 to M6 with its supply pins on M6 straps.
The flow sizes the core from the synthesized cell area, with every flip-flop counted at the size of its scan twin.
The first synthesis gave 2,817 um2 on that count, so the core is 55.08 um by 82.62 um (306 rows) inside a die of 57.78 um by 85.32 um.
That outline of 4,930 um2 is the tile's size goal, with up to 4,950 um2 for the row and site grid.

The top is a row of eight tiles along the north edge, with 4 um channels between them that hold only wiring.
Each tile's texel pins face the ``tex_data`` ports directly above it.
The spine south of the tiles holds the eight SRAMs in a row across its middle, the western four in R0 with their pins facing west and the eastern four in MY facing east.
Each SRAM has a channel of 9.784 um on its pin side for its write registers, address drivers and read-bus repeaters.
The request queue, descriptor table and pass scheduler sit between the two halves, over the fill and request pins on the south edge, and each crossbar slice sits under its own tile.
Top-level signals route up to M7, and M8 and M9 carry power.

The top's outline follows from the tile's abstract.
Its width is the row of eight tiles at a pitch of one tile plus a 4 um channel, with a channel at each end, which gives 501.6 um for tiles 57.78 um wide.
Its height is a channel above the tiles for the texel port buffers, the tile, a channel below it where the lane inputs fan out, and the 48 um spine, which gives 141.5 um.
That is wider than the first estimate of 460 um, because the tile came out at 57.78 um rather than 53 um.
The outline of 70,960 um2 is the macro's size goal, with up to 71,100 um2 for the tile's grid rounding.
The channels between the tiles reach up through the tiles' 1.08 um halo, so that no short row is left between two halos, whose rails the grid could feed only over the tiles.
The SRAMs are placed in two groups of four at a pitch of 18.144 um: their width of 8.36 um plus the 10 um channel, snapped down to the placement grid of 0.432 um (the least common multiple of the 0.054 um site and the 0.048 um M5 pitch), so that neighbours stand 9.784 um apart, within the limit of 10 um on channels; the request queue, descriptor table and pass scheduler fill the 76.3 um between the groups.
The floorplan check measures the gaps between neighbouring SRAMs as well as the tile row's channels, against the same limit.
The ``fill_data`` pins keep release 1.2's places, which span the 10 um in front of where each SRAM stood at release 1.2's pitch of 18.576 um, so they lie within 1.3 um of each SRAM's channel now and the macro's pin map is unchanged (all 1,883 pins of both grades' floorplans at release 1.2's places).

Pins
----

The tile's pins lie on M5 tracks (0.048 um apart) on its north and south edges.
Each pin is 0.024 um wide and runs 0.192 um into the tile, so the tile's own wire lands inside the pin and the top's wire can end anywhere along it.
The abstract opens a window of 0.12 um around each pin on M5 and M6, and puts the pin net's own metal there into the pin.
Beyond the window's inner end it places a 0.072 um cap of obstruction, which counts as wide metal, so the top's wire keeps 0.072 um from it and its end-of-line keep-out (0.048 um) stays clear.
The top's router keeps only spacing to a block's obstructions, not that keep-out, which is why the cap is needed.
Each lane has 86 inputs (``lane_word``, ``lane_desc``, ``lane_offset``, ``lane_valid``, ``lane_slot``), spread over its half of the south edge (about 25.9 um, one pin every 0.30 um), lane 0 in the west half.
The clock takes the centre of the south edge, with ``rst_n``, the scan ports and the two shared lane controls beside it.
The 128 texel outputs span the north edge in bit order (one every 0.43 um), with ``texel_valid`` and ``texel_ready`` between the two texels.
At the top, each ``tex_data`` bit lies directly above the tile pin that drives it, and ``tex_ready`` enters at the centre of the north edge.
On the south edge, ``fill_data[64m+63:64m]`` faces the 10 um channel of SRAM ``m`` (one pin every 0.16 um), each tile's scan ports face the middle half of that tile, and the request data, handshakes, reset and the top's own scan ports lie under the control logic between the SRAM groups, on either side of the clock.

Tile port budgets
-----------------

The tile is signed off alone, so each of its ports gets the part of the cycle that the top leaves at the tile's edge.
Every budget counts from the mean clock arrival at the tile's own registers.
The budget check times the same pins twice, once in each of the eight copies with the macro flat and once in the tile alone with its own constraints, and compares the two at the tile's boundary cells.

At an input it compares the arrival at the output pin of each cell inside the tile that the port's net drives (the input buffers ``input*``).
Flat, that arrival holds the top's real driver, wire and slew.
Alone, it holds the budget, the driving cell (``BUFx2_ASAP7_75t_R``) and the same buffer.
Past that pin the netlist and the parasitics are the tile's own on both sides, so the comparison covers everything that the budget stands for and nothing else.
At an output it compares the required time at the input pin of the tile's last cell (the output buffers ``output*``), which takes the top's real load flat and the 4 fF load and the output budget alone.

Flat figures count from the mean clock arrival at the copy's own registers, and alone figures from the mean at the tile's registers.
An alone figure therefore contains the offset of the constraints' reference register from the mean (about 11 ps either way at SS), exactly as the tile's sign-off sees it.
Flat, the top's port budgets take their reference register from all the macro's registers, while the top's sign-off counts from its own, so paths that start or end at a top port (``rst_n``, ``scan_in``, ``tex_ready``, ``tex_*``, ``scan_out``) are recounted from the mean of the top's own registers as in "Timing margins".

``flow/scripts/tile_budgets.tcl`` takes both figures on sign-off's extraction (``STAGE.rcx.spef``), one corner a session in functional mode.
Each figure is the worst over rising and falling transitions, latest and earliest at an input and the setup and hold required times at an output.
``flow/scripts/tile_budgets.py`` then compares every pin of every copy with the same pin alone.

.. list-table::
   :header-rows: 1

   * - side
     - input fails when
     - output fails when
   * - maximum
     - flat latest + M > alone latest
     - flat setup required - M < alone setup required
   * - minimum
     - flat earliest - M < alone earliest
     - flat hold required + M > alone hold required

Both sides are checked at SS and FF.
A pin with no timed path is listed with its reason and counted per group.
In the closed and recovered pairs these are ``lane_slot`` (tied off by the top), ``scan_en`` (held at 0 in functional mode on both sides) and ``texel_valid`` of tiles 1 to 7, whose net has no load in the top.
A pin timed flat but not alone is a failure, since the tile's sign-off would not cover it.

Margin
~~~~~~

Both sides use the same timer and the same extraction, so M only has to cover the disagreements that remain.

.. list-table::
   :header-rows: 1

   * - term
     - ps
     - measured by
   * - tile alone against its copies flat behind the boundary cells
     - 3
     - bound of ``make boundary-timing``
   * - layout timer against sign-off's timer
     - 3.8
     - worst arc of the macro in ``make model-check``
   * - guard
     - 3.2
     -
   * - M
     - 10
     -

The budget that just passes follows from the measured differences, because the alone figures move one for one with the budget.
For a maximum budget it is the present budget plus the worst difference (flat later than alone at an input, flat required earlier at an output) plus M, rounded up to 5 ps.
For a minimum budget it is the present budget plus the smallest difference on the hold side less M, rounded down to 5 ps.

The top laid out against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's own timing view tells the top only what the tile needs at each pin as laid out, and the tile usually needs less than its budget promises: its paths behind a pin have slack of their own.
A top closed against that view can spend the tile's slack, so its arrivals moved by tens of ps from one layout of the top to the next and missed the budgets in both grades (the first rebuilt pairs below).
The top's layout therefore times the tiles with budget views (``make budget-views``, ``build/GRADE/tfu_tile/budget_views/``).
``flow/scripts/port_slacks.tcl`` times the tile alone on its sign-off constraints and its extraction, one corner a session, and takes each port's worst setup and hold slack.
``flow/scripts/budget_views.py`` then moves every arc of the tile's view at that port:

.. list-table::
   :header-rows: 1

   * - arc
     - moved by
     - so that the top's layout needs
   * - input, setup check
     - later by setup slack + M + E
     - the data at the pin M + E before the input budget
   * - input, hold check
     - later by hold slack + M + E
     - the data to change no earlier than M + E after the minimum budget
   * - output, clock to output, at SS and TT
     - later by (setup slack + M + E) / 1.05
     - its path from the pin to fit in the output budget less M + E
   * - output, clock to output, at FF
     - earlier by (hold slack + M + E) / 0.95
     - its hold to hold with the output as early as the minimum budget allows, less M + E

The divisions undo the top's 5% derate on the model's cell arcs; check values carry no derate.
E, the views' own extra, is 0: the top's repairs already aim their margins past every requirement of the views (setup 25 ps at 1.06 GHz and 15 ps at 1.15 GHz, hold 10 ps), and its final stage repairs any path left under half of them.
With E = 3 ps and the earlier minimum budgets, the second 1.06 GHz layout took 5,958 hold buffers in the tree stage, and with ``texel_ready`` at 575 ps it also unlocked SLVT (3,770 cells, 117.1 uW of the top's own leakage at TT against 28.9 uW in the layout kept; ``runs/release_1_2.rst``).
Only the layout's stages from the floorplan to the final database read the budget views; synthesis, extraction, recovery (which keeps the flavours on the tiles' paths anyway), the hand-off views, sign-off and every check read the tile's own views.
``make check-cases`` runs the generator on a two-pin block, checks the moved tables, and shows it failing on a timed port that the view lacks.

Budgets of both grades
~~~~~~~~~~~~~~~~~~~~~~

The first measurement, on release 1.1's pair, showed the old budgets failing on every group but ``scan_out`` (``lane_word`` alone was 112 ps late on the recovered pair), and gave budgets that both grades took.
The top's recovery then took ``lane_word`` 116 ps later than the closed top delivered it, because its swaps on the SRAM read bus saw only the tile's short paths behind the pins; it now keeps the flavours of every cell on the paths into and out of the tiles (``recovery_kept_macros`` in ``flow/top/recovery_settings.tcl``).
Tops laid out against the tile's own views still missed: the 1.06 GHz grade by 5.6 ps on one texel output at commit 3f59087 (by 45.4 ps on ``lane_word`` at ad86760), the 1.15 GHz grade on four groups by up to 22.4 ps (``runs/release_1_2.rst``).

The budgets now in the constraints follow from those misses, from the top's first layouts against the budget views, and from the tile's slack at each port (``port_slacks.tcl``):

- where the tile has hundreds of ps to spare (the texel outputs, ``scan_out``, ``texel_ready`` at 1.06 GHz, the lane controls at 1.15 GHz), the maximum gives the top what its paths take, since a top held to a tighter budget there unlocked SLVT for nothing (``texel_ready`` at 575 ps missed by 40 ps in the 1.06 GHz top's tree stage);
- where the tile has hold slack to spare, the minimum goes down (to negative values at the outputs and ``texel_ready``), so that the top needs no hold buffers on those pins;
- ``lane_word`` at 1.15 GHz has no slack to spare on either side: the tile needs about 90 ps from its pin to the lane input register, whose clock comes up to 27 ps before the registers' mean, and its hold repair slowed the same path whenever the minimum left the path's hold under the tile's 10 ps margin (755 / 30 ps left the tile at 0.0 ps of setup, and 765 ps unlocked SLVT for 45.5% of the tile's cells before the tree stage stopped on the cap).
  The tile takes 745 / 40 ps, and the top, whose read bus reached the tiles at up to 720 ps in the first layouts against the budget views, delivers it inside that;
- ``rst_n`` and ``scan_in`` at 1.15 GHz share one budget, and at 705 ps the tile's ``scan_in[1]`` path into its first scan register had 9 ps of setup, which stopped the final stage's hold repair on the same path and left its shift-mode hold at -0.3 ps at FF; 680 ps gives the tile 25 ps more while the top delivers both at up to 650 ps.

.. list-table:: Tile budgets and the margin left, from ``make tile-budgets`` on each grade's closed and recovered pairs (worst of both, maximum side at SS, minimum side at FF), laid out from commit a4be169 in the working build at 8 threads
   :header-rows: 1

   * - port group
     - 1.06 GHz max / min (ps)
     - left, max / min
     - 1.15 GHz max / min (ps)
     - left, max / min
   * - ``lane_word``
     - 765 / 35
     - +101.4 / +22.2
     - 745 / 40
     - +16.7 / +27.7
   * - other ``lane_*``
     - 295 / 5
     - +85.6 / +7.2
     - 300 / 5
     - +58.3 / +13.9
   * - ``texel_ready``
     - 620 / -10
     - +103.9 / +33.7
     - 570 / -10
     - +68.5 / +29.7
   * - ``texel_valid``, ``texel_data``
     - 500 / -30
     - +55.1 / +72.1
     - 470 / -30
     - +8.1 / +60.1
   * - ``rst_n``, ``scan_in``
     - 725 / 0
     - +118.1 / +31.6
     - 680 / 5
     - +73.9 / +26.9
   * - ``scan_out``
     - 650 / -15
     - +68.8 / +72.7
     - 625 / -5
     - +32.8 / +66.4

``scan_en`` is untimed on both sides (held at 0) and keeps a budget for the layout's repairs alone (600 ps at 1.06 GHz, 300 ps at 1.15 GHz).

``make tile-budgets`` checks the closed and recovered pairs of the current grade, and also that the grade's ``[[timing.port]]`` tables in ``signoff/tfu_tile*.toml`` agree with the tile's constraints.
It fails on any miss, on a missing or unfinished table, on an unparsed line, and on constraints that changed after the tile was timed alone.
``make tile-budgets-cases`` times the tile alone with constraints whose ``lane_word`` budget sits 20 ps under the 664 ps that the 1.06 GHz grade's closed pair needs, the other budgets at values that pass there, and shows the check failing on ``lane_word``.

SRAM read path
--------------

The longest planned path is an SRAM read from the outermost SRAM's pins to the farthest tile's lane input register, about 335 um.

.. list-table::
   :header-rows: 1

   * - part
     - estimate at SS (ps)
   * - SRAM clock to output, with the 10% derate of a typical-only view
     - 240
   * - repeated wire along the spine and up into the tile
     - 220
   * - 8:1 word select in the crossbar slice
     - 70
   * - setup, uncertainty and skew
     - 90
   * - 5% OCV on data and clock paths
     - 55
   * - total, of 943
     - 675

The SRAMs need 50 ps of hold on their inputs at the fast corner, which takes about five delay buffers an input in the SRAM channels.

Clock plan
----------

The macro has one clock, ``clk``, which enters at the centre of the south edge.
The top's tree drives three groups of sinks: the top's own 2,591 flip-flops, the eight tiles' clock pins, behind each of which the tile's own tree drives 2,015 flip-flops, and the sixteen clock gates of the SRAMs, each of which drives one SRAM clock pin and, on the read side, the seven ``last_line`` flip-flops of its SRAM.
The plan puts the first two groups on one target arrival, the macro's insertion delay, and at 1.06 GHz puts the third a fixed distance ahead of it.

.. list-table:: Clock targets (ps from ``clk``; SS unless named)
   :header-rows: 1

   * - target
     - 1.06 GHz
     - 1.15 GHz
     - bound
   * - mean over the top's own flip-flops (the insertion delay) at SS, TT and FF
     - 312.5, 232.2, 187.7
     - 319.4, 243.1, 201.1
     - within 5 ps
   * - mean over all flip-flops against the top's own, SS and FF
     - 0
     - 0
     - within 5 ps
   * - skew over all flip-flops but the 56 on the SRAM gates
     - at most 35
     - at most 35
     -
   * - SRAM clock pins, from the top's mean
     - -55 to -15
     - -20 to +20
     -
   * - ``last_line`` flip-flops behind the SRAM read gates, from the top's mean
     - -20 to +20
     - -20 to +20
     -
   * - each group's routed mean against the tree stage's estimate, SS and FF
     - within 10
     - within 10
     -

The insertion delays are release 1.2's, so that the chip's tree needs no change (:doc:`integration`, "Clock").
All targets are checked flat on the routed pair with sign-off's extraction (``make clock-targets``, ``flow/targets.mk``), the last one on the layout's own balance reports of the tree stage and the final database.

Tiles
~~~~~

In release 1.2 a ``BUFx4`` on each tile's clock pin put the tiles' flip-flops 25 ps after the top's own at SS and 15 ps at FF, on purpose, to give ``tex_ready`` and the SRAM read bus into the tiles more setup.
On release 1.2's routed 1.06 GHz top the read bus into the far tiles kept 154 to 161 ps at SS, and 33 to 40 ps at 1.15 GHz (the layout's own timing with the tiles' views), so the buffer goes.
The tree builder balances each tile's clock pin with the insertion delay in the tile's view.
What is left after the gates move (below) is taken up by the size and flavour of the four buffers that drive only tile clock pins: the tree stage tries each of eight cells on them and keeps the one that brings the tiles' flip-flops nearest the top's mean at SS and FF, then tries the eight cells on each buffer alone for the two tiles that it drives (``trim_tile_branch``, reports ``4_cts.tile_branch.rpt`` and ``4_cts.tile_branch_after.rpt``).
It does so before and after the root and its two buffers are sized (below), since each of those two drives half the tiles.
With one cell for all four, the 1.15 GHz top of layout 23 (``runs/clock_plan.rst``) had its tiles' pins 186 to 205 ps from ``clk`` at SS, and the tiles' flip-flops spread over 32.8 ps; with each buffer sized before the root alone (layout 25), 186 to 203 ps.
A tile's flip-flops are counted at its pin's arrival plus the tile's insertion delay at the pin's slew, midway between the shortest and longest clock tree path of its view (125 to 160 ps at SS over the view's range of slews); on layout 12 of ``runs/clock_plan.rst`` that midpoint read 137.1 ps at SS against 135.9 ps flat.
Likewise the root buffer, then the two buffers it drives, take in turn the cell that brings the top's mean nearest the insertion delay at SS and FF (``trim_insertion``, report ``4_cts.insertion.rpt``).
The gates, the root and the tiles' branch are set on a global route of the whole design, whose estimate reads the routed tree within about 4 ps, where the placement's estimate read it 7 to 17 ps early at SS and by different amounts on different branches.
TT is not aimed at, since it lies between the two.
At 1.15 GHz release 1.2's insertion delay is 0.63 times as long at FF as at SS, and this tree of cells gives 0.59 to 0.60, so with SS on aim FF comes out 8 to 12 ps short (review finding R-1.3-6); wire, which delays every corner alike, could take that up only with the root farther from the clock pin, and the spine north of the root has no row left (layout 24 of ``runs/clock_plan.rst``), so that target stays open in ``signoff/pending``.
From the global routes on, the tree's buffers and gates are kept out of every repair (``freeze_clock_tree``), so that the routed tree is the one the tree stage estimated.

Clock gates
~~~~~~~~~~~

An SRAM samples its inputs with 50 ps of hold, from a typical view that serves every corner, so the figures that rest on it are estimates.
In release 1.2 the SRAM clock pins saw the clock 26 to 34 ps after the registers that feed them, and that offset, not the hold time itself, made most of the SRAM inputs' hold cells (``runs/hold_cells_1_2.rst``: at 1.06 GHz the write data's mean path of 52.9 ps against 50.0 ps of hold, 28.8 ps of offset and the 10 ps margin).
With the SRAM's pin 21 ps ahead of its launching register at FF, which is 35 ps at SS, the mean write-data path keeps about 15 ps past the margin.

Each gate's clock pin moves with its SRAM's pin, so every endpoint that the gate's enable or its clock reaches pays for the move in setup: the enable, the SRAM's inputs and the ``last_line`` flip-flops' inputs.
At 1.06 GHz these kept at least 116.1 ps (read gates) and 229.8 ps (write gates) on release 1.2's routed top at SS in the layout's own timing, from a position 26 to 34 ps late, so a move of about 70 ps leaves more than the 25 ps layout margin.
The plan takes the SRAM pins 35 ps ahead of the top's mean at 1.06 GHz.
At 1.15 GHz the read gates' enables kept 19.1 ps in the layout's own timing and 29.2 ps in sign-off (``u_hold.entered`` into ``g_ram[6].u_ram.u_read_gate``), which leaves no room for an advance past the 15 ps margin, and the read bus has enough setup without one, so the grade's SRAM pins are balanced to the mean.

The SRAM pins go ahead by the tree builder's own balancing: the tree stage reads a copy of the SRAM's view whose clock pins carry a clock tree path of the planned advance (``sram_tree_view`` in ``flow/top/clock.tcl``), so that the builder treats each SRAM pin as a macro whose registers sit that much behind it and brings the pin that much earlier.
Only the tree stage reads the copy; every later stage, the checks and sign-off read the kit's view.
The ``last_line`` flip-flops behind each read gate are balanced by the builder to the top's mean as before, so their path into ``raddr_in`` now launches about 35 ps after the SRAM samples and keeps its hold without delay cells.
Moving the SRAM gates up the tree by hand instead (layouts 5 to 13 in ``runs/clock_plan.rst``) landed the pins 15 to 60 ps from their aim and loaded the upper nets with the gates' long wires, which put the top's registers behind those nets up to 45 ps late.

Every other clock gate of the top is then moved up the tree, by hand, to the net whose arrival brings the registers behind it nearest the top's mean (``advance_clock_gates``, report ``4_cts.clock_gates.rpt``).
In release 1.2 the registers behind the fill and request input gates sat 27 to 39 ps after the mean, where each input's minimum delay of 0 ps counts from, and those behind the crossbar's control gates up to 40 ps after it, past the skew bound.
The move only goes up the tree, one level of 15 to 25 ps at SS at a time, so a gate whose registers already lie at or before the mean stays.

Register groups
~~~~~~~~~~~~~~~

Last, each buffer or gate of the tree that clocks the top's own flip-flops and nothing else, at most 5% of them, is a group, and largest first, a group whose flip-flops' mean lies more than 8 ps from the top's mean on the tree stage's global route takes the size and flavour of its driver that brings that mean nearest (``trim_leaf_groups``, report ``4_cts.leaf_groups.rpt``; six buffer and seven gate sizes, each in LVT and RVT).
The tree builder balances its own estimate, and the gate moves go a whole level at a time, so a few small groups came out far from the mean.
On layout 21's 1.15 GHz top two of them set the skew of 50.4 ps at SS: the 17 flip-flops of one request table entry, whose gate the move had taken from 15 ps late to 13 ps early on the global route (21 ps early routed), and six crossbar and SRAM-side flip-flops under one ``BUFx4`` 25 to 27 ps late.
Sized so, the skew at SS came to 21.9 ps at 1.06 GHz and 38.4 ps at 1.15 GHz on layout 23, where the rest at 1.15 GHz lay in the tiles' pins (above).

Estimates and layers
~~~~~~~~~~~~~~~~~~~~

Clock nets route on M4 to M7, and the tree builder gives its upper levels a non-default rule of double spacing.
The tree is built on the placement's estimate with M5's resistance for clock wires, as in release 1.2.
From the tree on, every stage estimates wires from the platform's extraction rules, which foretell sign-off's extraction.
In release 1.2 the global-route stage read the tree about 50 ps later than the routed tree at SS (365 against 315 ps on the top's registers), rebalanced the tree to that estimate and repaired hold on it, and the routed tree came out with three times the skew that the tree stage had estimated.
On the rules' estimates the tree stage and the global-route stage read the tree within a few ps of its routed arrival, so the tree is no longer rebalanced after the tree stage.

Hold
~~~~

Hold is repaired once, on the global routes, where the estimate is that of the routed tree, instead of on the placement and again on the global routes.
The repair uses RVT cells only, the kit's delay cells (``HB1xp67`` to ``HB4xp67``) included, which the layout otherwise keeps out with the other thin cells, so that no LVT or SLVT hold cell is locked in by recovery's rule that keeps the flavours on the tiles' paths.
Per picosecond at FF an ``HB4xp67_ASAP7_75t_R`` takes about 0.7 of a ``BUFx2``'s area and a sixth of its leakage.
The repair pads only the ends that miss its margin.
Left to pad ends that already met the margin, it went on doing so once one end could not reach it, and took the ``tex_data`` outputs from 13 to 22 ps of hold to 39 to 46 ps, with 5,398 cells where 1,806 met the same margin (layout 18 of ``runs/clock_plan.rst``).
Since the ends then sit at the margin, the top's hold margin is 13 ps instead of 10: on layout 19, with 10 ps, flat timing of the recovered pair read one scan path 6 ps under it at FF, 1 ps under its bound of 5 ps.
The final stage repairs hold once more on the routed wires wherever the routed top is under 10 ps, by the same rule of padding only the ends that miss.
On layout 21 one scan path read 13 ps on the global routes and 5.8 ps routed, and flat timing of the recovered pair 4.4 ps at FF; the final stage's repair rounds that mended it had been undone, since with a target of 13 ps they stopped short of it and were weighed against the pins they brought near their limits.
With 10 ps on the routed wires the round is kept (layout 22: 9.6 ps flat at FF).
That repair makes no design repair: on both grades it took every net into or over a tile for one that wants sharper edges (3,400 to 4,100 nets), added 3,400 to 4,500 buffers, lost 190 to 230 ps of setup and was undone each round.
Pins that the routed wires take over their library's slew or load limit get a buffer instead, by an ECO of the final stage on each such net, at the middle of the loads over the limit (``mend_limit_faults`` in ``flow/top/final.tcl``, report ``6_final.limits.rpt``): on the 1.15 GHz top of layout 21 one net of 125 um behind a ``BUFx6f`` left four pins at up to 376 ps against 320 ps, which sign-off's electrical check failed (at 359 ps on its own extraction).

.. list-table:: Release 1.2's hold cells and the means of this plan (``runs/hold_cells_1_2.rst``)
   :header-rows: 1

   * - endpoint group
     - cause in release 1.2
     - means
   * - ``u_fill.write_data`` and ``u_request.entry*_data`` behind ``fill_data`` and ``req_data``
     - the registers sit 27 to 39 ps after the mean that the inputs' minimum delay of 0 ps counts from
     - their gates on the mean, delay cells for the rest
   * - SRAM inputs
     - the SRAM pins 26 to 34 ps after their launching registers, against 50 ps of hold
     - at 1.06 GHz the SRAM pins 35 ps ahead, delay cells for the rest
   * - ``tex_data`` outputs
     - not needed on the tiles' own views or their budget views; added on the global routes past the margin
     - one hold repair that pads only the ends that miss its margin
   * - scan inputs of the top's registers
     - shift-mode hold with ``scan_en`` free
     - delay cells

The fixed input allowance of the 1.15 GHz grade goes: with the tiles' flip-flops on the top's mean, flat timing and the top's own timing count the inputs from the same mean.

Scan
~~~~

Full scan uses the kit's scan flip-flops, whose QN output inverts the chain at every flip-flop.
Each tile has two chains and the top four of its own, which makes 20 at the ports (tile ``t`` uses ``scan_in[4+2t+1:4+2t]``).
Chains are stitched by location after global placement, and scan shift runs at 100 MHz with every clock gate open.
Every clock gate takes ``scan_en`` as its test enable.

Power
-----

Each level has M1 and M2 rails and M5 and M6 straps, and the top adds M7, M8 and M9 straps over the whole die.
The top joins each tile from M7 at the tile's M6 straps, with one via array at each crossing.
No core strap of the top on M5 or M6 stands over the tile row, since an M6 piece there would get its own via array to M7 38 nm from the tile's, under the 45 nm that V6 needs.
The strip of rows above the tiles gets its own pair of M6 straps, so that no strap straddles the tiles' north edge.
M8 and M9, which carry only the supplies, are 2.0 um and 2.4 um wide, because the spread from the chip's landing points sets most of the drop in the spine.
The chip's grid is assumed to land on the M9 straps every 40 um, and those points are the sources of the top's IR analysis.
The 3% static drop is split as 1% for the tile, fed at its M6 pins, and 2% for the top, because the two drops add.

The statement of work assumes 2.0 mW for each SRAM.
The kit's Liberty view of the SRAM charges 1.345 pJ on each edge of each clock pin, which is about 5.7 mW at 1.06 GHz with both clocks running every cycle.
The IR analysis applies the 2.0 mW as an addition to the Liberty power of each SRAM instance, at the workload's activity, so each SRAM counts up to about 7.7 mW.
The grid over the SRAM cluster is sized for that larger figure.

Timing margins
--------------

The tile repairs hold to 10 ps and the top to 13 ps at every corner loaded (see "Clock plan", "Hold"), and the top repairs setup to 25 ps past the clock.
Without that setup margin the SRAM read bus to the far tiles closed at under 1 ps, which would have left nothing for leakage recovery.

Leakage recovery then spends slack down to a margin at each level.
The delivered macro must keep at least 10 ps of setup at SS and 5 ps of hold at SS and FF when the pair is timed flat (``make flat-timing-recovery``), so each margin is that bound plus every disagreement between the timing that recovery reads and the timing that judges the result, plus a guard.
The disagreements were measured on the rebuilt pair (runs 15 to 18 in ``runs/README.rst``).

.. list-table::
   :header-rows: 1

   * - term
     - tile setup
     - top setup
     - hold, both levels
     - measured by
   * - flat bound
     - 10
     - 10
     - 5
     - ``make flat-timing-recovery``
   * - tile alone against its eight copies flat, worst of 100 endpoints
     - 0.5
     - 0.5
     - 0.1
     - ``make boundary-timing-recovery`` (0.41 ps on release 1.0's pair, 0.03 ps on this one)
   * - tile model against the tile's netlist in the top
     - 1.7
     - 1.7
     - 1.0
     - ``make model-check``
   * - port budgets' reference register, flat against the top's sign-off
     - 0
     - 10.6
     - 0
     - the path from ``rst_n`` into each tile, in both sessions
   * - recovery stage against sign-off
     - 0.1
     - 0.6
     - 0.6
     - ``flow/scripts/stage_agreement.py`` against ``signoff run --only slack``
   * - guard
     - 1.7
     - 1.6
     - 0.3
     -
   * - margin (ps)
     - 14
     - 25
     - 7
     - ``flow/*/recovery_settings.tcl``

At 1.15 GHz the tile keeps the same margins, and the top keeps 33 ps of setup instead of 25 ps.
The fourth row is larger there: flat timing read ``req_valid`` into the request queue's clock gates 17.7 ps later than the top's own timing, against 10.6 ps at 1.06 GHz, and the recovered top first came out at +9.6 ps flat with the 25 ps margin (``make flat-timing-recovery`` on the grade's pair).
The same term also bound release 1.2's closed top at this grade, whose layout took it as an input allowance (see "The 1.15 GHz grade"); with the tiles on the top's mean ("Clock plan") the term is at most 5 ps, and the margins will be derived again from the first pair laid out so.
The 1.15 GHz tile's own repair aims 20 ps past the clock, so its register paths keep 14.5 ps after recovery, over the 10 ps that flat timing asks for.

The fourth row needs a word.
Port budgets count from the register nearest the mean clock arrival.
The top's sign-off sees the tiles as macros, so its mean is that of the top's 2,591 own registers (318.0 ps at SS), while flat timing of the macro averages all 18,711 registers, most of them in the tiles, whose clock arrives 12.4 ps later on average (328.7 ps for all, ``make flat-timing-recovery``).
The reference register of the flat session is then clocked 10.6 ps after the one of the top's sign-off, and every path from a top input reads that much worse flat.
Paths into the top's outputs read better by the same amount, and register-to-register paths do not move.
The tile's port paths keep their cells' flavours in recovery, so none of its terms covers them.

Hold only gains from a swap to a slower flavour, so the hold margin decides which swaps are undone at FF rather than what the swaps may spend.
The ports' own budgets are not margins: they follow from flat timing of the macro, and ``make tile-budgets`` holds the top's real arrivals at the tile's pins inside them with its own margin ("Tile port budgets", where the table gives each budget).

Threshold voltages
------------------

Logic is mapped to LVT and RVT cells, and timing repair may use SLVT on critical paths only.
At the top, the tree stage and the global-route stage repair setup in LVT and RVT, and only where a path still fails allow SLVT, to the cells of the failing paths alone (``-few_cells``).
Sizing every cell together instead, the SLVT pass of the 1.15 GHz top of layout 21 swapped 1,905 cells to SLVT on paths that met while none of the ten ends that failed (``tex_ready`` and ``rst_n`` into the tiles, which the global routes then closed) came in, and the closed top kept 13.0% SLVT; on layout 23 those stages added no SLVT cell, the final stage 46 (0.2%).
Every saved database keeps SLVT at or under 32% of its cells, and the flow stops at 30%.

Leakage recovery
----------------

Once a level is closed, its cells move to a higher threshold (SLVT to LVT, LVT to RVT) wherever timing allows.
The ASAP7 flavours of a cell share its footprint and pin shapes and differ only in the implant layers, so a swap changes masters and nothing else: no cell moves, no wire changes, and the GDS is streamed again.
The stage is ``7_recovery`` of each level (``make recovery``), and it starts from the level's ``6_final`` database, the tile first, since the top is timed with the recovered tile's views.

Candidates are ordered by leakage saved at TT per ps of slack spent, where the spend is the growth of the cell's slowest arc.
Every swap is timed at once, at SS with both modes loaded and on parasitics extracted as sign-off extracts them, read ahead of the constraints as sign-off reads them, and taken back if any path through the cell falls under its margin.
A second session at FF checks hold in both modes, and a last session at each corner times the result afresh and fails the stage if a margin is broken.
Each session loads one corner only, since with several corners loaded the later corners lose the arcs that the first corner's cells lack.

Some cells keep their flavour.
The clock network's buffers, inverters and clock gates stay as the tree was built.
Registers stay too, because a raised flip-flop loads the tree less and moves the clock arrival that the port budgets count from.
In the tile, the cells on paths to and from its ports stay, so that the recovered tile's views give the top the port arcs it was closed with.
When the tile spent the slack behind ``texel_ready``, the top's ``tex_ready`` path missed by 28 ps at SS.
Fillers and decaps take the flavour of the cell on their left, as the filler placement gives them.

Recovery runs until RVT is at least 33% of the tile's cells and of the top's own cells, SLVT stays at or under 32%, and the margins above hold.
Its sign-off configurations (``signoff/tfu_tile_recovery.toml``, ``signoff/tfu_recovery.toml``) freeze placement, the clock tree, the pins and the outline against the closed database, and hold power and leakage to at most the closed run's.

Release 1.0 set its margins by trial: 10 ps of setup at the tile and 40 ps at the top.
At 10 ps the recovered top had failed sign-off's slack check by 4.5 ps on a port path into a clock gate, which the stage's own timing had read 17.5 ps better, and flat timing of that pair had failed by 14.6 ps on the SRAM read bus into the tiles.
Both gaps came from the timing that judged the result, not from the design.
The stage read its constraints before its parasitics, so its port budgets took a reference register chosen on unextracted wires, and it read the recovered top 13 ps better than sign-off.
Flat timing and the tile's timing views read the layout tool's own extraction, while sign-off extracts the layout in OpenROAD, and the two differ by up to 29 ps on the long SRAM read bus and by 5 ps inside a tile.
Every one of these now reads sign-off's extraction (``STAGE.rcx.spef``, from ``flow/scripts/extract.tcl``) before its constraints, and the margins follow from what is left, as the table under "Timing margins" derives them.

After recovery the paths that bind further swaps are the tile's sRGB conversion paths at 15.1 ps and the top's SRAM read bus into the tiles at 27.0 ps (``reports/7_recovery.binding.rpt`` of each level).

The 1.15 GHz grade
------------------

The 1.15 GHz grade is the same macro clocked at 870 ps, for a product bin that needs more texture rate.
It keeps the RTL (frozen at afe8bb7), the latency in cycles, the outlines of tile and macro, the macro's pins and the top's port budgets, which are the neighbours' clock-to-output and wire times and do not scale with the period.
It builds from ``constraints/1150/`` and ``flow/*/settings_1150.tcl`` into ``build/1150/`` (``make GRADE=1150``), and no result of the 1.06 GHz grade reads a file of it.
Its tile misses the specification's 62% starting utilization: synthesis at 870 ps gives 2,913 um2 of cells with the scan twins counted (2,803 um2 at 943 ps), and in the outline that both grades share the placed tile starts at 0.662 (``make tile-check`` on the layout of 36fbe4b), against the floorplan check's 0.62 within 0.03 (the 1.06 GHz tile: 0.631).
The miss stands in ``signoff/pending`` (``tile-floorplan-1150:utilization``), and the floorplan check reports it open and fails on any other item.
Its sign-off configurations are ``signoff/*_1150*.toml``, with the design files ``designs/*_1150.json`` at 870 ps, so that the testbench and the workload behind power and IR drop run at the grade's clock.

Timed at 870 ps, the released layout misses by up to 36 ps (``runs/grade_1150.rst``).
The classes and what the grade does about each are below.

.. list-table::
   :header-rows: 1

   * - path class
     - worst at 870 ps
     - means
   * - tile sRGB multiply-adds
     - -36.3 ps
     - the tile's repairs aim 20 ps past the clock at high effort, with SLVT allowed up to the flow's 30% stop, a higher price on speed in area (the outline is fixed and has room) and repair of every end within reach, not only the worst
   * - other tile lane paths
     - -32.8 ps
     - as above
   * - SRAM read bus into the tiles
     - -30.3 ps
     - most of it came from the tile's own part behind ``lane_word``, whose budget "Tile port budgets" gives; the top repairs the bus at high effort with wider rules on long late nets
   * - ``req_valid`` into the request queue's clock gates
     - -31.0 ps
     - top repair at high effort, the gates' enables being the only failing ends of the class
   * - ``tex_ready`` and ``rst_n`` into the tiles
     - -24.1 and -8.0 ps
     - top repair, and the tile's budgets for ``texel_ready`` and ``rst_n`` now follow the top's real arrivals
   * - other top paths
     - -20.4 ps
     - top repair 15 ps past the clock

The top keeps its floorplan: the SRAMs' places, the spine and the tiles' pins do not move, since the classes above close without it.
Scan stays at 100 MHz in shift mode and is timed as before.

A margin of 15 ps at the top and 20 ps at the tile keeps the miss that repair starts from under 4% of the period, which is where the layout tool's repair closes best, while the recovered pair still keeps the 10 ps that flat timing asks for.

The top's input paths take more than that margin, for the reason that the fourth row of the table under "Timing margins" gives.
At 870 ps the tiles' registers see the clock 22 ps after the top's own on average, so flat timing counts every input from a register clocked 22.2 ps later than the one of the top's own timing (mean arrivals of 320.3 and 298.1 ps at SS on the pair laid out from afa7ae6, ``make flat-timing-recovery``), and that pair read ``req_valid`` into the request queue's clock gates at +4.1 ps flat against the bound of 10 ps.
A margin of 30 ps on every path instead of 15 ps was tried once, and cost the SRAM read bus into the far tiles 65 ps (``runs/release_1_2.rst``).
Release 1.2's top stages from the clock tree to the final database therefore read every input's latest arrival 22 ps later than the constraints give (``input_allowance`` in ``flow/top/settings_1150.tcl``, applied in ``flow/top/clock.tcl``), so that their repairs keep the 15 ps margin on the input paths as flat timing counts them; earliest arrivals, outputs, the views, sign-off and every check read the constraints as given, and the 1.06 GHz grade takes no allowance.
On the pair laid out so (commit a433b4b), the mean arrivals were 307.4 ps over all registers and 284.8 ps over the top's own, 22.6 ps apart, and flat timing of the recovered pair gave +13.9 ps of setup on the same path.
The offset follows each layout's clock tree, though: on the pair laid out from 3c06a32 the top's own registers came out on the routed wires at 319.4 ps, the tiles' at 319.5 ps, so the allowance held the input paths 22 ps tighter than flat timing needed there, and that top took 20.7% SLVT against 6.2% (``runs/release_1_2.rst``).
The clock plan puts the tiles' registers on the top's mean instead, and the allowance is gone ("Clock plan").
``scan_en``, which only the layout's repairs time in functional mode, has a budget of 300 ps in the grade's tile constraints, because at the reset's budget its paths to the clock gates' SE pins missed 870 ps by 50 ps and took the repair's effort from the functional paths.

RTL freeze
----------

The RTL is frozen at commit afe8bb7, the last commit that changed ``rtl/``.
The bench, coverage and mutants pass on it, both levels are routed from it, and the sign-off runs of the tile and the top read it.
From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.
