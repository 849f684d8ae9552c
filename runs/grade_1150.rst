The 1.15 GHz grade
==================

The 1.15 GHz grade is the same macro with ``clk`` at 870 ps instead of 943 ps.
Function, latency in cycles, outline, pins and the top's port budgets stay as they are, so the chip team can place either grade in the same spot.
This record follows the grade from the timing of the released databases at 870 ps to its closed and recovered layouts.

Deficits of the released layout at 870 ps
-----------------------------------------

Before the first layout of the grade the 1.06 GHz grade's closed pair (``build/tfu*/6_final``, rebuilt at the start of this work from release 1.1's files) was timed with the 1.15 GHz grade's constraints, on sign-off's extraction at SS in functional mode.
``flow/scripts/path_classes.tcl`` sorts the worst path of every endpoint within 150 ps of failing into classes by its start and end.
The macro was timed flat, with the tile's routed netlist and parasitics on each of the eight copies, and the tile alone with ``constraints/1150/tfu_tile_func.sdc`` as it then stood (the 1.06 GHz grade's budgets at 870 ps).

.. list-table:: Setup at SS at 870 ps, released layout
   :header-rows: 1

   * - path class
     - worst slack flat (ps)
     - failing endpoints flat
     - worst path
   * - tile sRGB multiply-adds
     - -36.3
     - 1,768
     - ``u_srgb.value_6`` to ``u_srgb.upper_7`` in tile 4
   * - tile lanes, other
     - -32.8
     - 72
     - ``u_lane.blue_4`` to ``u_blue.fields_5`` in tile 0
   * - clock gate enables
     - -31.0
     - 2
     - ``req_valid`` to ``u_request.u_entry1_gate.u_icg/ENA``
   * - SRAM read bus into the tiles
     - -30.3
     - 452
     - SRAM 1 ``rdata_out[19]`` to ``word_3[19]`` of tile 7
   * - top ports into the tiles
     - -24.1
     - 11
     - ``tex_ready`` to ``u_out_buffer.texel_valid`` of tile 7
   * - top, other
     - -20.4
     - 1
     - ``u_request.entry1_data[36]`` to ``u_request.req_ready``
   * - crossbar slices
     - +5.3
     - 0
     - ``u_hold.count_late`` to ``g_xbar[0].u_xbar.lane_last``
   * - into the SRAMs
     - +25.9
     - 0
     - ``u_hold.count_late`` to the read address of SRAM 3
   * - top ports into the top
     - +69.5
     - 0
     - ``req_valid`` to ``u_request.write_slot``
   * - to output ports
     - +75.2
     - 0
     - to ``scan_out[2]``

The whole macro read -36.3 ps with 2,306 endpoints failing, and the tile alone -36.3 ps with 230 (221 in the sRGB units, 9 elsewhere in the lanes).
Of the top's ports, ``rst_n`` read -8.0 ps into the tiles' reset register, ``tex_ready`` -24.1 ps and ``req_valid`` -31.0 ps, and every other port kept over 100 ps.
The tile's ``lane_word`` inputs kept +40.0 ps against the old 630 ps budget, which the new budgets replace (doc/plan.rst, "Tile port budgets").
The sRGB class is 4.2% of the period, the SRAM read bus 3.5%, and the released tile closed with no SLVT and the top with 4.4%, so the cap of 32% leaves room for both.

Tile
----

The tile took nine runs of the flow at 870 ps, each judged at its routed database by the layout tool's timer.
The first, with the 1.06 GHz grade's settings, routed at +0.8 ps with 9.4% SLVT, which leaves nothing for leakage recovery or for the 10 ps that flat timing of the recovered pair needs.

.. list-table:: Tile runs at 870 ps (setup and hold at SS and FF, layout tool's timer, routed)
   :header-rows: 1

   * - run
     - change
     - setup SS
     - hold FF
     - SLVT
     - what it showed
   * - a
     - none
     - +0.8
     - +9.4
     - 9.4%
     - closes, with no room
   * - b
     - repair aims 30 ps past the clock
     - (stopped)
     - 
     - 
     - after the tree -41.9 ps: the ends that repair chased were ``scan_en`` into the clock gates' SE pins, which only the layout's repairs time in functional mode, at the reset's budget of 600 ps
   * - c
     - high effort, a price on speed of 20, every reachable end
     - (stopped)
     - 
     - 
     - the same ``scan_en`` ends held the repair back
   * - d
     - ``scan_en`` budget 300 ps, ``lane_word`` 730 ps
     - +2.2
     - -10.1
     - 25.2%
     - the lane words' window (0 to 730 ps) too narrow for hold behind short input paths
   * - e, f
     - budgets with negative minimums
     - (stopped)
     - -52 to -20
     - 
     - negative minimums cannot be met beside the maxima at 870 ps
   * - g
     - budgets from the macro's flat timing (``doc/plan.rst``, "Tile port budgets")
     - +7.6
     - -1.3
     - 18.3%
     - ``rst_n`` into ``texel_valid`` short by 1.3 ps with a minimum of 0
   * - i
     - repair aims 20 ps past the clock, ``rst_n`` minimum 5 ps
     - +2.9
     - +5.9
     - 9.8%
     - the worst end is ``scan_in`` into a scan input, which sign-off does not time in functional mode; the first functional end is ``lane_word`` at +13.7 ps
   * - final
     - the 1.06 GHz outline of 1020 sites by 306 rows
     - +6.3
     - +8.6
     - 12.7%
     - the outline that run i took from its own utilization was 58.81 by 86.94 um, which the macro's row of tiles cannot take

Run h was stopped for run i.
In the final tile the sign-off command's timer reads +8.8 ps of setup (``lane_word`` against its 755 ps budget) and the recovery stage's +14.5 ps on the tile's register paths, in the sRGB units.

Top
---

The top kept the 1.06 GHz grade's floorplan, with the repair settings of ``flow/top/settings_1150.tcl`` (15 ps past the clock, high effort, a price on speed of 20, reachable ends, wider rules on long late nets).
Its first two runs stopped at the floorplan: the tile of run i was larger than the row of tiles allows, and then the tile's abstract gave ``texel_data[12]`` an M6 jog of its own net inside the pin, so the top could not align the tile's pins with its M5 tracks.
The abstract now keeps a pin's own net on other layers covered, and the pin holds the shapes of its own layer alone.
The third run routed at +49.1 ps of setup and +8.5 ps of hold in the layout tool's timer, with no SLVT, because the new tile's short paths behind ``lane_word`` left the SRAM read bus with room.

Sign-off's electrical check then found 37 pins over the slew limit (up to 426 ps against 320 ps at SS), which the final stage had not repaired, since its ECO round ran only for timing or router markers.
The layout tool counts such pins only with their neighbours switching, and the 1.06 GHz top's round had brought 8,669 of them to none, so the final stage now runs its round every time.

Recovery of the first closed pair left the macro at +9.6 ps of setup flat against the bound of 10 ps, on ``req_valid`` into the request queue's clock gates, which the top's own timing read 17.7 ps better.
With the top's margin raised to 33 ps, an sRGB path of tile 1 read +9.9 ps flat where the tile's own timing read 14.5 ps, so the tile's margin went to 18 ps (``doc/plan.rst``, "Timing margins", gives the terms).

The layout of the clean build
-----------------------------

The first build of the grade from a clean checkout (commit ad86760, ``runs/release_1_2.rst``) added a slew margin of 30% to the top's repairs against the 37 pins over the limit.
With it the SRAM read bus into tile 0 missed by 50.9 ps at global route, the route met at +4.2 ps, and the final stage's round on the routed wires brought the top to +14.7 ps of setup and +10.2 ps of hold in the layout tool's timer.

.. list-table:: The grade's pair in the clean build (recovery stage's timing, which reads sign-off's extraction)
   :header-rows: 1

   * - figure
     - tile closed
     - tile recovered
     - top closed
     - top recovered
   * - setup at SS, functional (ps)
     - +8.9
     - +8.9
     - +22.5
     - +22.5
   * - hold at FF (ps)
     - +6.2
     - +6.2
     - +3.8
     - +3.8
   * - RVT / LVT / SLVT of the level's own cells
     - 61.8 / 25.5 / 12.7%
     - 75.4 / 21.3 / 3.2%
     - 64.9 / 32.3 / 2.8%
     - 75.7 / 21.9 / 2.3%
   * - leakage at TT of the level's own cells (uW)
     - 38.3
     - 21.9
     - 48.6
     - 43.7

The tile's worst setup path is ``lane_word`` against its 755 ps budget, and its register paths keep +14.5 ps.
SLVT went where the repairs needed it: 12.7% of the closed tile, in the sRGB units, and 2.8% of the closed top, and recovery took both back to 3.2% and 2.3%, well under the cap of 32%.
Flat, the closed pair read +15.1 ps of setup at SS (``rst_n`` into tile 0's reset register) and +9.3 ps of hold at FF, and the recovered pair +15.1 ps and +9.7 ps, which meets the bounds of +10 ps and +5 ps.
The macro's own cells leak 219.25 uW at TT after recovery against 354.82 uW closed, and the 1.06 GHz grade's 80.75 uW on the same build (``make macro-leakage``).
The tile's sign-off run on this build gave SIGNOFF PASS with +8.8 ps of setup, +6.3 ps of hold, 10.465 mW on the workload and 0.31% of static drop (run 24 in ``README.rst``).
The top's gave SIGNOFF PASS with +21.7 ps of setup, +4.5 ps of hold, no pin over its slew limit, 154.6 mW on the workload, 1.064 mW of leakage for the whole macro, 1.40% of static drop on VDD, and a clock tree of 312 ps of latency and 49.7 ps of skew (run 25).
The recovered tile gave SIGNOFF PASS with the same slack, 10.32 mW and 22.9 uW of leakage against the closed tile's 41.8 uW (run 26).
The workload takes 2,426 ns at 870 ps against 2,633 ns at 943 ps, with the same 13 cycles of latency and 100% of the lanes' throughput in the testbench.
