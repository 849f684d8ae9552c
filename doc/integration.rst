Integration
===========

The texel conversion stage is delivered as one ASAP7 hard macro, ``tfu``, with one clock (``clk``) and one synchronous reset (``rst_n``).
It holds eight hardened tiles (``tfu_tile``) and eight staging SRAMs (``fakeregfile_128x64``), and its ports and transfers are described in :doc:`interface`.
This document gives what the chip team needs to place, power, clock and time it.

The macro comes in two speed grades, 1.06 GHz (``clk`` at 943 ps) and 1.15 GHz (870 ps).
Both have the same outline, pins, port budgets and function, and take the same supply grid, so either can be placed in the same spot of the chip without a change to its floorplan or routing.
``make abstract-compare`` holds the two grades' macro abstracts to the same outline, pins, layers and shapes.
Each grade has its own views under ``build/views/1060/`` and ``build/views/1150/``, with its own timing models, netlist, parasitics and GDS.
Unless a figure names the grade, it holds for both.
On the release run of release 1.2 the recovered 1.15 GHz macro draws 156.96 mW on the workload at TT and leaks 1,136.7 uW (run 45), against the 1.06 GHz grade's 139.68 mW and 1,048.4 uW (run 41), so the chip's supply grid and its share of the power budget should allow for the faster grade.

Figures are cited with the run that produced them, as listed in the run table (``runs/README.rst``).
Runs 38 to 45 are the whole sign-off runs of release 1.2's release run, one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of e8060f6 (``runs/release_1_2.rst``): the 1.06 GHz tile (38), top (39), recovered tile (40) and recovered top (41), and the same for the 1.15 GHz grade (42 to 45).
The delivered databases are the recovered ones (runs 40, 41, 44 and 45).
Figures that name runs 19 to 22 are of release 1.1's closing run at commit bf65288, whose 1.06 GHz layout release 1.2 made again; they describe that release.
The pin map is that of the top's floorplan stage, which every later stage keeps.

Outline
-------

The die is 501.552 um wide and 141.48 um tall (70,960 um2), with its origin at the lower left corner.
Inside it, signals route up to M7, and M8 and M9 carry the supply grid over the whole die.
The eight tiles sit in a row along the north edge, and the SRAMs in a row across the middle of the spine below them.
The abstract (``tfu.lef``) covers M1 to M9 over the whole die, apart from a window around each signal pin on M5 and M6, so chip-level wires and vias reach the macro only at its pins.

Signal pins
-----------

Every signal pin is an M5 shape of 0.024 by 0.084 um on the die edge, on M5's vertical tracks (0.048 um pitch).
Pins lie on the north and south edges only, and the east and west edges have none.
The pins are placed with the floorplan (``flow/top/pins.tcl``) and stay fixed through every later stage.
Positions are the x of the pin's centre.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - x (um)
     - pitch (um)
     - placement
   * - ``tex_data``
     - 1,024
     - north
     - 6.108 to 494.940
     - 0.384 and 0.432
     - bits ``128t+127:128t`` above tile ``t``, each straight above the tile pin that drives it (tile 0 from 6.108 to 59.484, tile 7 from 441.564 to 494.940)
   * - ``tex_valid``
     - 1
     - north
     - 32.604
     -
     - above tile 0
   * - ``tex_ready``
     - 1
     - north
     - 250.764
     -
     - centre of the edge
   * - ``fill_data``
     - 512
     - south
     - 138.684 to 363.036
     - 0.144 and 0.192
     - bits ``64m+63:64m`` in the 10 um channel beside SRAM ``m`` (SRAM 0 from 138.684 to 148.524, SRAM 7 from 353.196 to 363.036)
   * - ``req_data``
     - 288
     - south
     - 212.844 to 288.876
     - 0.24 and 0.288
     - bits 143:0 from 212.844 to 247.452, bits 287:144 from 254.076 to 288.876
   * - ``fill_valid``, ``fill_line``, ``fill_ready``
     - 9
     - south
     - 247.740 to 249.660
     - 0.24
     - west of ``clk``, in that order
   * - ``clk``
     - 1
     - south
     - 250.764
     -
     - centre of the edge
   * - ``req_valid``, ``req_config``, ``req_ready``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``
     - 9
     - south
     - 251.916 to 253.836
     - 0.24
     - east of ``clk``, in that order
   * - ``scan_in[19:4]``, ``scan_out[19:4]``
     - 32
     - south
     - 21.948 to 480.876
     - 3.6 to 7.44
     - four pins under the middle half of each tile, ``scan_in`` west of ``scan_out``
   * - ``scan_out[3:0]``
     - 4
     - south
     - 462.828 to 473.628
     - 3.6
     - under tile 7, between that tile's ``scan_in[19]`` and ``scan_out[18]``

Any two pins of different nets have at least one free M5 track between them, so no two stand less than 0.096 um apart from centre to centre.
The tiles' scan ports are placed last, each on the track nearest its even share of the tile's middle half that has a free track on both sides.
A port that would fall among the ``fill_data`` or ``req_data`` pins moves by up to 0.288 um this way (for example ``scan_in[15]`` at 340.140, two tracks west of ``fill_data[420]`` at 340.236).
Inside a window the abstract is open, except where the macro's own metal lies, of another net or of the pin's own net outside the pin, which stays covered as drawn.
Each pin is thus its placed shape alone, the same in both grades, whatever the wires behind it (``make abstract-compare``).
The chip's wire may run along a pin or land on it with an M5 to M6 via, and the 0.072 um cap of obstruction beyond the window holds the wire's end to at most 0.048 um past the pin's inner end.
The views fail if the macro's metal of another net lies within 0.072 um straight ahead of a pin, which is that 0.048 um and M5's end-of-line spacing of 0.024 um.
Beside a pin no such keep-out is needed.
The pin, a chip wire on it and the via's M5 enclosure are all 0.024 um wide, and the gap to the next track is M5's side spacing of 0.024 um, so metal on the next track is legal for both the macro and the chip.
The chip's router can use the tracks on both sides of a pin, and the abstract shows the macro's own metal there.
The end-of-line keep-out of M5 reaches 0.02425 um beside a line end and counts only corners, so a corner of other metal on the next track within 0.048 um of a wire's end is the one case left to the chip's DRC of the merged GDS.
The 1.06 GHz tile's abstract still keeps a side keep-out of 0.048 um, which its layout meets and the top was laid out against.
The 1.15 GHz tile's router ran two wires of other nets on the track next to a pin, which M5's side spacing allows, so that grade's tile checks the end-of-line keep-out alone, like the macro, and its abstract covers that metal as drawn.

Latency
-------

The specification asks for at most 13 cycles from request accepted to texels out without backpressure, and the block meets that for steady streams of one- and two-pass requests and for lone requests of up to three passes only.
With ``tex_ready`` high, a request's beat is taken 10 edges after its last pass issues, and the passes of the queue's packets issue one a cycle in the order accepted (:doc:`interface`, "Latency").
So a lone request of ``P`` passes takes ``10 + P`` cycles, and a request that waits adds one cycle for each pass or configuration packet still ahead of it.
Each pass reads one word of each SRAM, and SRAM ``m`` holds word ``m`` of every line, so texels whose words lie in the same SRAM on ``k`` different lines take ``k`` passes (for example offset 0 of lines 0, 7, 14 and 21).
By that rule:

.. list-table::
   :header-rows: 1

   * - requests, ``tex_ready`` high throughout
     - cycles
   * - steady stream of single-pass requests
     - 11
   * - steady stream of two-pass requests
     - 13
   * - lone request of 1, 2 or 3 passes
     - 11, 12, 13
   * - lone request with texels on four lines of one SRAM (4 passes)
     - 14
   * - lone request of 16 texels on 16 lines of one SRAM (16 passes)
     - 26
   * - a 16-pass request accepted one edge after another one, the worst case
     - 41 (10 + 16 + 15)
   * - at ``LANES_PER_TILE`` = 1, steady stream of quads whose footprints straddle two lines
     - 17

The bench checks the rule on requests of 2 to 16 passes (``test=conflicts``) and on a single-pass request behind a four-pass one (``test=latency``, :doc:`verification`); the other rows follow from it and were not run as such.
The chip's latency hiding should be sized by this rule and the chip's own mix of requests, not by 13 cycles.
The misses stand in ``signoff/pending`` (``latency-target:passes``).

Supply pins
-----------

``VDD`` and ``VSS`` are M9 straps 2.4 um wide that run the full height of the die, 8 um apart on each net and alternating.
``VDD`` straps are centred at x = 7.08 + 8k um (k = 0 to 61, the last at 495.08), and ``VSS`` straps at x = 3.08 + 8k um (k = 0 to 62, the last at 499.08).
The pins also have short M7 and M8 shapes where the lower straps meet the die edge, but the chip's grid is meant to land on M9.

The macro's static drop was analysed with the chip's grid landing on the M9 straps every 40 um in x and y.
``VDD`` points are at x = 7.08 + 40i um (i = 0 to 12) and y = 10, 50, 90 and 130 um, and each ``VSS`` point is 20 um east of a ``VDD`` point (x = 27.08 + 40i, i = 0 to 11), which gives 52 ``VDD`` and 48 ``VSS`` points.
A chip grid that lands less densely than this will see more drop than the figures below.

Each rail has 3% of its 0.7 V for static drop inside the macro, split between the top level and each tile because the two drops add.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - ``VDD``
     - ``VSS``
     - run
   * - ``tfu`` (spine and grid), 1.06 GHz
     - 2.0%
     - 1.75% (12.3 mV)
     - 1.61% (11.3 mV)
     - 41
   * - ``tfu`` (spine and grid), 1.15 GHz
     - 2.0%
     - 1.34% (9.4 mV)
     - 1.47% (10.3 mV)
     - 45
   * - ``tfu_tile``, fed at its M6 pins, 1.06 GHz
     - 1.0%
     - 0.22%
     - 0.22%
     - 40
   * - ``tfu_tile``, fed at its M6 pins, 1.15 GHz
     - 1.0%
     - 0.23%
     - 0.23%
     - 44

In the drop and power analyses each SRAM counts up to about 7.7 mW, which is its view's clock-pin energy (1.345 pJ an edge, about 5.7 mW with both clocks running every cycle) plus the 2.0 mW for each SRAM that the statement of work assumes.
The 1.06 GHz macro draws 139.68 mW on the testbench's sustained workload at TT (run 41), and 140.31 mW before leakage recovery (run 39); the 1.15 GHz macro draws 156.96 mW (run 45) and 158.69 mW before recovery (run 43).

Clock
-----

``clk`` enters at the centre of the south edge, and the top's tree drives its own registers, the SRAM clock pins and each tile's clock pin, behind which the tile has its own tree.
Sign-off drives it from a ``BUFx8_ASAP7_75t_R``, and the timing models leave the driver to the chip.
The insertion delay is the mean clock arrival at the macro's registers, counted from ``clk``, and the chip's tree should reach ``clk`` early by that much so that the macro's registers are clocked with the chip's own.
The table gives it as sign-off reads it, over the top's own registers, which is also the mean that the port budgets and the delivered SDC count from.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew between registers (ps)
     - skew of the port registers (ps)
     - run
   * - SS, 1.06 GHz
     - 312.5
     - 28.1
     - 9.9
     - 41
   * - TT, 1.06 GHz
     - 232.2
     -
     - 8.0
     - 41
   * - FF, 1.06 GHz
     - 187.7
     -
     - 6.8
     - 41
   * - SS, 1.15 GHz
     - 319.4
     - 55.3
     - 17.8
     - 45
   * - TT, 1.15 GHz
     - 243.1
     -
     - 15.2
     - 45
   * - FF, 1.15 GHz
     - 201.1
     -
     - 13.3
     - 45

Sign-off reports the skew between all registers at SS alone.
The level figures of the release run's own checks (``make checks``, closed pair) give the spread flat, with every tile's routed netlist.
At 1.06 GHz the tiles' registers are clocked later than the top's own: a mean of 334.3 ps at SS over all 18,711 registers against 312.6 ps over the top's 2,591, and 200.5 against 187.7 ps at FF, with a skew over all registers of 44.3 ps at SS and 33.0 ps at FF and the tiles' registers within 18.1 and 19.5 ps.
A chip that times the 1.06 GHz macro flat and takes its port budgets from the mean of every register therefore reads the paths from the macro's inputs about 22 ps later at SS than the macro's sign-off does, which the top's recovery margin covers (:doc:`plan`, "Timing margins"; flat timing of the recovered pair keeps +13.2 ps).
At 1.15 GHz the top's own registers came out at the tiles' mean on the routed wires: 319.5 ps over all registers against 319.4 ps over the top's own at SS, and 195.4 against 201.1 ps at FF, with a skew over all registers of 55.3 ps at SS and 43.3 ps at FF.
The tree's slew is at most 42.0 ps at TT at 1.06 GHz and 46.3 ps at 1.15 GHz, against a limit of 60 ps (runs 41 and 45).
Leakage recovery leaves the clock network as it was built.

Port budgets
------------

Each budget is the part of the cycle that the chip's side of a path takes, counted from the mean clock arrival at the macro's registers.
An input budget is the latest arrival at the pin after that edge, and an output budget is the time that the chip's logic after the pin needs before its capturing edge.
Sign-off drives every input from a ``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF, with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation.
Every minimum (hold) budget is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - functional, 943 ps (ps)
     - shift, 10 ns (ps)
   * - ``fill_valid``, ``fill_line``, ``fill_data``
     - in
     - 380
     - 5,000
   * - ``fill_ready``
     - out
     - 420
     - 5,000
   * - ``req_valid``, ``req_config``, ``req_data``
     - in
     - 450
     - 5,000
   * - ``req_ready``
     - out
     - 420
     - 5,000
   * - ``tex_valid``, ``tex_data``
     - out
     - 330
     - 5,000
   * - ``tex_ready``
     - in
     - 420
     - 5,000
   * - ``rst_n``, ``scan_in``
     - in
     - 450
     - 5,000
   * - ``scan_out``
     - out
     - 420
     - 5,000
   * - ``scan_en``
     - in
     - held at 0
     - held at 1

The budgets are set in ``constraints/tfu_func.sdc`` and ``constraints/tfu_shift.sdc``, and sign-off holds the layout to the same figures in the ``[[timing.port]]`` entries of ``signoff/tfu.toml``.
Every input is registered next to its pin except ``tex_ready``, which also pops the tiles' output buffers in its own cycle, and ``fill_ready``, ``req_ready`` and ``tex_valid`` come straight from registers.

Reset
-----

``rst_n`` is synchronous and active low, so the chip must drive it from logic clocked by ``clk``, within its 450 ps budget.
It must be held low for at least two cycles.
The first edge that samples it low ends all work: ``req_ready``, ``fill_ready`` and ``tex_valid`` fall after that edge, fills and packets accepted at it are discarded with everything queued or in flight, and a beat taken at that same edge is still delivered.
If ``rst_n`` is first sampled high at edge ``H``, the ready outputs rise after edge ``H + 1`` and the first fill or packet can be accepted at edge ``H + 2``.
Reset clears the descriptor table to zeros but leaves the staging SRAMs undefined, so the cache must fill every line again before it is requested.
The edge-by-edge rules are in :doc:`interface` (Reset).

Scan
----

The macro has 20 scan chains, four through the top's own registers and two through each tile.
Shift runs at 100 MHz with ``scan_en`` high throughout, which opens every clock gate, and ``scan_en`` must be low in functional operation.
The kit's scan flip-flops have only an inverted output, so each chain inverts at every flip-flop, and a chain's net inversion from ``scan_in`` to ``scan_out`` is given below.
Chains are stitched by location after placement (``flow/common/scan_stitch.tcl``).

.. list-table::
   :header-rows: 1

   * - chain (``scan_in`` to ``scan_out``)
     - registers
     - flip-flops
     - inverts
   * - 0
     - top level
     - 647
     - yes
   * - 1, 2, 3
     - top level
     - 648 each
     - no
   * - 4 + 2t (t = 0 to 7)
     - tile ``t``
     - 1,008 each
     - no
   * - 5 + 2t (t = 0 to 7)
     - tile ``t``
     - 1,007 each
     - yes

That is 18,711 flip-flops, and a full load takes 1,008 shift cycles (10.08 us at 100 MHz).
The lengths and inversions come from tracing the routed netlists, and every chain shifts a pattern through without error in gate-level simulation (``make checks`` in the closing run).

Threshold voltages
------------------

The table gives each flavour's share of the logic cells in the database named, without fill, decap and tap cells.
The limits are SLVT at 32% at most, and RVT at 33% at least after leakage recovery.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - RVT
     - LVT
     - SLVT
     - source
   * - ``tfu_tile``, 1.06 GHz
     - ``6_final``, before recovery
     - 55.6%
     - 44.4%
     - 0.0%
     - ``LEVEL_vt.rpt`` of the views, release run
   * - ``tfu_tile``, 1.06 GHz
     - ``7_recovery``, delivered
     - 76.5%
     - 23.5%
     - 0.0%
     - ``LEVEL_vt.rpt`` of the views, release run
   * - ``tfu``, own cells, 1.06 GHz
     - ``6_final``, before recovery
     - 75.3%
     - 23.7%
     - 1.0%
     - ``LEVEL_vt.rpt`` of the views, release run
   * - ``tfu``, own cells, 1.06 GHz
     - ``7_recovery``, delivered
     - 81.7%
     - 17.3%
     - 1.0%
     - ``LEVEL_vt.rpt`` of the views, release run
   * - ``tfu_tile``, 1.15 GHz
     - ``6_final``, before recovery
     - 57.0%
     - 31.4%
     - 11.6%
     - ``LEVEL_vt.rpt`` of the views, release run
   * - ``tfu_tile``, 1.15 GHz
     - ``7_recovery``, delivered
     - 79.3%
     - 18.7%
     - 2.0%
     - ``LEVEL_vt.rpt`` of the views, release run
   * - ``tfu``, own cells, 1.15 GHz
     - ``6_final``, before recovery
     - 60.0%
     - 19.3%
     - 20.7%
     - ``LEVEL_vt.rpt`` of the views, release run
   * - ``tfu``, own cells, 1.15 GHz
     - ``7_recovery``, delivered
     - 72.7%
     - 13.2%
     - 14.1%
     - ``LEVEL_vt.rpt`` of the views, release run

Leakage at TT of the level's own cells, as the recovery stage's timing reads it, falls at 1.06 GHz from 10.41 to 7.16 uW in the tile and from 28.88 to 26.49 uW in the top, so the macro's own cells leak 83.76 uW, and at 1.15 GHz from 43.02 to 21.75 uW in the tile and from 215.87 to 185.67 uW in the top, so 359.65 uW (``make macro-leakage`` and the views' Vt reports in the release run).
Sign-off reads the whole recovered tile at 7.85 uW and the whole macro, with its SRAMs, at 1,048.4 uW at 1.06 GHz (runs 40 and 41), and 22.3 uW and 1,136.7 uW at 1.15 GHz (runs 44 and 45).
The 1.15 GHz grade's SLVT sits mostly in the cells that layout's repairs added; ``runs/release_1_2.rst`` gives it by kind.
The stage's figures stand in ``LEVEL_vt.rpt`` of the hand-off views.

Views
-----

``make views`` builds the hand-off views of both levels from their recovered databases (``7_recovery``) into ``build/views/GRADE/tfu/`` and ``build/views/GRADE/tfu_tile/``, where ``GRADE`` is 1060 for the 1.06 GHz grade and 1150 for the 1.15 GHz grade.
``make views VIEW_STAGE=6_final`` takes the routed databases instead.
The views are never committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the level's streamed GDS, the tiles' merged in for ``tfu``
   * - ``LEVEL.lef``
     - abstract, covering every layer used except a window around each signal pin (the tile's is the one that its views rule writes and the top was laid out against)
   * - ``LEVEL.v``
     - routed netlist, in which ``tfu`` instantiates ``tfu_tile`` and ``fakeregfile_128x64``
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at each corner
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the level's own wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in each mode
   * - ``LEVEL_vt.rpt``
     - cells by threshold voltage in ``6_final`` and ``7_recovery``, with their leakage at TT (for ``tfu``, its own cells only)

Each timing model is written in a layout session of its own, with that corner's cell libraries alone, because with several corners loaded every model takes the slow corner's clock to output.
The sessions read the functional constraints without their ``set_driving_cell`` lines, since a model would otherwise count the clock port's driver into every arc.
The top's models are written with the tile's models and the SRAM's view loaded.
Every model is written from OpenROAD's extraction of its level, which is the one that sign-off makes, read ahead of the constraints, and the SPEF files delivered are that extraction.

The same models serve scan shift, so no shift-mode model is delivered.
Each ``scan_in`` pin has setup and hold arcs and each ``scan_out`` pin clock-to-output arcs, and these are the same paths with ``scan_en`` high as with it low.
The kit's scan flip-flops carry an unconditional check on ``SI`` that is the worst of its ``SE`` conditions, so the check that binds is the same in both modes.
``scan_en`` has a capacitance and no arc, since the constraints of both modes hold it constant.
The model check below shows that the scan arcs agree with the netlists timed in shift mode.

``make views`` then compares each model with the netlists and SPEF that it stands for, arc by arc, and fails past 5 ps or 2% of an arc longer than 250 ps.
Every arc (setup, hold, clock to output late and early, and the clock pin's early and late arrival) is compared at SS, TT and FF in functional mode.
In shift mode the scan ports' arcs are compared at the same corners, against the netlists timed with ``LEVEL_shift.sdc``, and a ``scan_in`` or ``scan_out`` pin that neither view times fails the check.
The bound is the same at TT, because TT lies between SS and FF in every delay and slew that the models' tables hold.
The tile's models are compared in the macro, at the slews and loads that its pins see there, and the macro's against both levels' netlists timed flat.
The worst arcs of both grades' views are below, each as the error and its bound in ps, taking at each corner and mode the arc whose error is the largest share of its bound.
The error is the model's slack less the netlist's, so a positive error is an optimistic model.
The figures come from the release 1.2 databases of both grades as rebuilt from commit 5b365e4, whose layout scripts equal those of release 1.2's commit e8060f6, on which ``make checks`` and then ``make views`` ran for each grade.
The views rule runs ``make model-check`` on the delivered pair (``7_recovery`` with the hand-off models), and its reports are ``build/checks/models/recovered/report.txt`` for the tile and ``build/checks/models/macro/report.txt`` for the macro, with the 1.15 GHz grade's in the same folders under ``build/1150/``.

.. list-table::
   :header-rows: 1

   * - grade, corner and mode
     - ``tfu_tile`` in ``tfu``
     - ``tfu_tile`` alone
     - ``tfu``
   * - 1.06 GHz, SS, functional
     - -1.8 of 5.6, clock to output max
     - -1.5 of 5.5, clock to output min
     - -1.8 of 5.0, hold (``fill_valid``)
   * - 1.06 GHz, TT, functional
     - -1.7 of 5.0, clock to output max
     - -0.9 of 5.0, clock to output min
     - -2.7 of 7.9, clock to output max (``scan_out[11]``)
   * - 1.06 GHz, FF, functional
     - -1.5 of 5.0, clock to output max
     - -0.7 of 5.0, clock to output min
     - -2.5 of 6.2, clock to output max (``scan_out[11]``)
   * - 1.06 GHz, SS, shift
     - -1.8 of 5.6, clock to output max
     - -0.6 of 5.0, clock to output min
     - -1.6 of 5.0, hold (``scan_in[11]``)
   * - 1.06 GHz, TT, shift
     - -1.7 of 5.0, clock to output max
     - -0.2 of 5.0, clock to output min
     - -2.7 of 7.9, clock to output max (``scan_out[11]``)
   * - 1.06 GHz, FF, shift
     - -1.5 of 5.0, clock to output max
     - -0.2 of 5.0, clock to output min
     - -2.5 of 6.2, clock to output max (``scan_out[11]``)
   * - 1.15 GHz, SS, functional
     - -1.4 of 5.0, clock to output max
     - -2.5 of 5.0, clock to output min
     - -2.4 of 5.0, hold (``scan_in[5]``)
   * - 1.15 GHz, TT, functional
     - -1.4 of 5.0, clock to output max
     - +1.5 of 5.0, clock to output max
     - -2.7 of 5.0, hold (``scan_in[5]``)
   * - 1.15 GHz, FF, functional
     - -1.3 of 5.0, clock to output max
     - +1.2 of 5.0, clock to output max
     - -3.2 of 6.5, clock to output max (``scan_out[12]``)
   * - 1.15 GHz, SS, shift
     - -1.4 of 5.0, clock to output max
     - -2.5 of 5.0, clock to output min
     - -2.4 of 5.0, hold (``scan_in[5]``)
   * - 1.15 GHz, TT, shift
     - -1.4 of 5.0, clock to output max
     - +1.5 of 5.0, clock to output max
     - -2.7 of 5.0, hold (``scan_in[5]``)
   * - 1.15 GHz, FF, shift
     - -1.3 of 5.0, clock to output max
     - +1.2 of 5.0, clock to output max
     - -3.2 of 6.5, clock to output max (``scan_out[12]``)

In the macro the tile's worst arcs are at ``scan_out[0]`` and ``scan_out[1]`` of tile 3 at 1.06 GHz and at ``scan_out[0]`` of tile 4 at 1.15 GHz.
The 1.06 GHz tile alone is worst at ``texel_data[52]`` in functional mode and at its ``scan_out`` pins in shift mode, and the 1.15 GHz tile alone at ``scan_out[1]`` in both modes.
No arc of either grade is past its bound.
In each grade that is 0 of 14,982 arcs of the tile in the macro, 0 of 15,024 of the tile alone and 0 of 11,514 of the macro.
The closed pair gives the same worst arcs with the same errors to 0.1 ps in both grades, and again 0 of 14,982 and 0 of 15,024 arcs past their bounds.
It is checked with the tile's views that the top was laid out against (``make model-check-closed``, which ``make checks`` runs into ``build/checks/models/closed/``), and the macro's models are checked on the delivered pair alone.
On the clean build of commit ad86760 both grades' model checks passed as well, with no arc past its bound (``runs/release_1_2.rst``).
Release 1.2's release run passed both grades' model checks with the same counts (``runs/release_1_2.rst``), but that run's build was on an earlier machine, so the table above was not redrawn from its own report files.
The kit has a single set of extraction rules, so the three SPEF files of a level are the same extraction under each corner's name, and only the cell libraries differ between corners.
Each mode's SDC is written from a session at SS, with every port budget tied to a register at the mean clock arrival (``-reference_pin``), so that it times the netlist and SPEF without the sign-off helper that the source constraints call.

The rule then checks that every file is there and not empty, reads every Liberty back and fails on any error, holds each Vt report to the limits above with every database's row and leakage present, and writes ``build/views/GRADE/README.txt``.
``make views-cases`` shows the check failing on a cut Liberty, an empty abstract, a missing netlist and six faulty Vt reports, and the Vt report failing when a leakage figure is missing.
``make model-check-cases`` shows the model check failing on copies of the tile's models with one pin's setup raised by 10 ps, as listed in ``tests/cases/models/raised_setup.txt``: ``lane_word[64]`` at SS and at TT in functional mode, and ``scan_in[0]`` at SS in shift mode.

The SRAM has a typical view only, which serves at every corner with its cell delays derated by 10%.
These figures rest on it and are estimates:

* the slack of the top's paths that start or end at an SRAM, at every corner, in sign-off and in the views
* the tile's ``lane_word`` input budgets (:doc:`plan`, "Tile port budgets"), which follow from flat timing of the macro's SRAM read path and so from the SRAM's clock to output in that view
* the top's power and static drop, which count each SRAM at its view's power plus 2.0 mW

The sessions that wrote the models found no port whose path reaches an SRAM without a register between, so no arc of ``tfu_*.lib`` rests on the SRAM's view, but the models hold only while the SRAM paths inside meet.
``README.txt`` lists the worst slack of those paths at each corner from the sessions that wrote the models, and the tile's views do not depend on the SRAM.

Not checked
-----------

* The DRC deck ran on the 153 of the die's 765 windows that the sign-off command samples, so the other windows were not checked.
* Timing at SS and FF through the SRAMs rests on its typical view, as above.
* Parasitics come from one set of extraction rules, so no corner of wire resistance or capacitance beyond it was analysed.
* The abstract has no antenna values, so antenna rules on the chip's nets into the macro's pins are checked only in the merged GDS.
* The M9 supply straps are pins under the abstract's cover of M9, and landing a chip grid on them through that cover was not tried.
* The kit gives no current-density limits, so electromigration was not checked.
* The macro was signed off in R0 alone, with the drivers and loads above rather than the chip's.
* In shift mode the timing models were compared on the scan ports alone (``make model-check``), and the other ports' arcs in functional mode only.
* The switch of ``scan_en`` between shift and capture is timed in neither mode, and no test patterns were generated.
* Power was analysed at TT alone.
