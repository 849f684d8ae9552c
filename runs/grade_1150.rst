The 1.15 GHz grade
==================

The 1.15 GHz grade is the same macro with ``clk`` at 870 ps instead of 943 ps.
Function, latency in cycles, outline, pins and the top's port budgets stay as they are, so the chip team can place either grade in the same spot.
This record follows the grade from the timing of the released databases at 870 ps to its closed and recovered layouts.

Deficits of the released layout at 870 ps
-----------------------------------------

Before the first layout of the grade we timed the 1.06 GHz grade's closed pair (``build/tfu*/6_final``, rebuilt at the start of this work from release 1.1's files) with the 1.15 GHz grade's constraints, on sign-off's extraction at SS in functional mode.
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
