Hold cells of release 1.2's top
===============================

The top's own logic in release 1.2 holds 7,546 hold buffers at 1.06 GHz and 8,313 at 1.15 GHz, all of them added by the layout's hold repair (``hold<N>``) and none a delay cell (``HB*``).
The next release must bring their total area and their leakage at TT down to at most half of release 1.2's in each grade, so every one of them was first sorted by the endpoint it delays and by what makes that endpoint need the delay.
The sort was run on the databases rebuilt from commit 5b365e4 of main, whose layout scripts equal release 1.2's (e8060f6), in ``build/`` and ``build/1150/``, with the script of commit 9a48487:

.. code-block:: sh

   make -f Makefile -f flow/hold.mk hold-cells CHECKS_DIR=/var/cache/cozad-tfu/h1/checks
   make -f Makefile -f flow/hold.mk GRADE=1150 hold-cells CHECKS_DIR=/var/cache/cozad-tfu/h1/checks1150

How the cells are sorted
------------------------

``flow/scripts/hold_cells.tcl`` loads the recovered top (``tfu/7_recovery.def`` with sign-off's extraction ``7_recovery.rcx.spef``), the recovered tile's views, the SRAM's view and the grade's functional constraints with propagated clocks, as flat timing reads them.
``scan_en`` is left free, as the layout's hold repair sees it, so that the scan paths are timed too.
From every hold cell the script follows the buffer chain forward to the first pins that are no hold cell's input (the chain ends), and takes the worst hold path through each chain end at FF and at SS.
A cell counts once, for the chain end and corner with the least slack once the hold cells' own delay (input to output of each) is taken out of the path.
The endpoint group comes from that path's endpoint: an SRAM or tile input by its bus, a pin of one of the top's own flip-flops, or an output port.
A TT session gives each cell's leakage as ``report_power`` counts it, and the area is the cell's LEF size.

The hold requirement of a path is split into the endpoint's own hold time (the library hold time, the arc in the tile's view at a tile pin, or the minimum output delay), the clock offset (capture clock arrival less launch clock arrival), and the clock uncertainty less the reconvergence credit.
The launch clock is read at the startpoint's clock pin, and an input port launches at its own earliest arrival, which is the registers' mean clock arrival plus the minimum input delay of 0 ps and 0.8 ps of wire.
The cause of a cell is decided in this order:

1. no need, where the path keeps the layout's hold margin of 10 ps at both corners without its hold cells;
2. repair margin, where it keeps 0 to 10 ps, so that the cells only serve the margin;
3. same gated clock, where the launch and capture clock paths leave the same clock gate;
4. otherwise the largest positive term of the requirement, which names the endpoint's hold time (SRAM hold time, tile input budget, register hold time), the clock offset or the clock uncertainty.

Counts and totals
-----------------

The counts agree with the plan's sizes table (``doc/plan.rst``, "Sizes") in both grades.
The closed tops (``6_final``) hold the same cells under the same names, since recovery only changes flavours.
At 1.06 GHz their flavours are the same as well, and the closed top's figures equal the recovered one's.
At 1.15 GHz recovery moved 14 SLVT hold cells to RVT, and the closed top's hold cells leak 1.0030 uW.
These totals are the check's reference values in ``flow/hold.mk``, so ``make hold-cells`` fails on both recovered tops at 100.0% of them, as it must until a layout halves them.

.. list-table:: Hold cells of the recovered tops (``make hold-cells``)
   :header-rows: 1

   * - grade
     - cells
     - area (um2)
     - leakage at TT (uW)
     - RVT / LVT / SLVT cells
   * - 1.06 GHz
     - 7,546
     - 611.85
     - 3.0872
     - 7,227 / 180 / 139
   * - 1.15 GHz
     - 8,313
     - 700.39
     - 0.8446
     - 8,313 / 0 / 0

By endpoint and cause
---------------------

.. list-table:: Hold cells by endpoint group, recovered tops
   :header-rows: 1

   * - endpoint group
     - largest cause, 1.06 / 1.15 GHz
     - cells, 1.06 GHz
     - area (um2)
     - leakage (uW)
     - cells, 1.15 GHz
     - area (um2)
     - leakage (uW)
   * - SRAM inputs
     - SRAM hold time
     - 2,203
     - 181.48
     - 0.1874
     - 1,833
     - 150.15
     - 0.1548
   * - flip-flop D pins
     - clock offset
     - 3,113
     - 263.99
     - 0.2774
     - 4,038
     - 352.83
     - 0.3781
   * - flip-flop SI and SE pins
     - repair margin / clock offset
     - 509
     - 39.27
     - 0.0400
     - 983
     - 80.42
     - 0.0834
   * - tile inputs
     - no need
     - 122
     - 9.68
     - 0.0100
     - 28
     - 2.25
     - 0.0023
   * - output ports
     - no need
     - 1,599
     - 117.43
     - 2.5725
     - 1,431
     - 114.74
     - 0.2261

.. list-table:: Hold cells by cause, recovered tops
   :header-rows: 1

   * - cause
     - cells, 1.06 GHz
     - area (um2)
     - cells, 1.15 GHz
     - area (um2)
   * - clock offset
     - 3,206
     - 271.77
     - 4,883
     - 423.77
   * - SRAM hold time
     - 2,035
     - 167.57
     - 1,439
     - 117.02
   * - no need
     - 1,841
     - 135.95
     - 1,705
     - 136.15
   * - repair margin
     - 303
     - 23.20
     - 157
     - 13.17
   * - same gated clock
     - 161
     - 13.37
     - 129
     - 10.28

The mean terms of the main groups' paths, at the corner that binds each path, show what each term asks for (ps).
Need is the requirement less the data path without its hold cells, and the last column is the least slack that the hold cells leave at either corner.

.. list-table:: Mean terms, 1.06 GHz / 1.15 GHz
   :header-rows: 1

   * - group
     - paths
     - hold time
     - clock offset
     - uncertainty less credit
     - data path
     - need
     - hold cells' delay
     - least slack
   * - SRAM ``wdata_in``
     - 538 / 539
     - 50.0 / 50.0
     - 28.8 / 26.3
     - -1.3 / 0.6
     - 52.9 / 52.5
     - 24.6 / 24.5
     - 56.0 / 47.7
     - 31.4 / 23.3
   * - SRAM ``raddr_in``
     - 63 / 58
     - 50.0 / 50.0
     - 34.4 / 27.6
     - -13.1 / -13.9
     - 52.6 / 50.3
     - 18.7 / 13.4
     - 42.2 / 35.5
     - 23.4 / 22.1
   * - flip-flop D
     - 1,132 / 1,160
     - 10.1 / 7.5
     - 38.8 / 26.6
     - 7.9 / 7.7
     - 28.9 / 22.0
     - 27.9 / 19.8
     - 79.8 / 62.2
     - 19.9 / 32.2
   * - flip-flop SI
     - 407 / 543
     - 8.9 / 8.5
     - 28.6 / 30.2
     - -3.5 / 2.4
     - 40.9 / 42.0
     - -6.8 / -0.9
     - 19.3 / 28.1
     - 26.0 / 29.0
   * - ``tex_data``
     - 1,024 / 978
     - 0.0 / 0.0
     - 82.5 / 102.8
     - 3.4 / 2.3
     - 150.6 / 151.5
     - -64.8 / -46.3
     - 21.2 / 21.1
     - 86.0 / 67.4

What the sort shows
-------------------

The SRAM inputs take 2,203 cells at 1.06 GHz and 1,833 at 1.15 GHz, on 611 and 609 timed pins, which is three to four cells a pin and fewer than the plan's five.
Their 50 ps hold time is the largest term, and the SRAM clock pins also see the clock 26 to 34 ps after the registers that feed them.
The 161 and 129 cells on ``raddr_in`` are behind ``last_line`` (``g_ram[*].u_ram``), which launches on the same read gate that clocks the SRAM.

The largest cause is the clock offset at flip-flop D pins, 3,106 cells at 1.06 GHz and 3,987 at 1.15 GHz, of which 3,078 and 3,898 are behind ``fill_data`` (into ``u_fill.write_data``) and ``req_data`` (into ``u_request``).
These inputs launch at the registers' mean clock arrival with a minimum input delay of 0 ps, while the input registers are clocked 27 to 39 ps later on average behind their clock gates.
At 1.06 GHz SS binds 728 of the 1,132 paths, because the offset grows at the slow corner.
Their mean need of 28 and 20 ps is what a minimum input budget above 0 ps in the interface, or input registers clocked nearer the mean, would have to cover to take these cells away.

The cells on the output ports (1,585 on ``tex_data`` at 1.06 GHz, 1,410 at 1.15 GHz) are not needed by today's paths, which keep 65 and 46 ps of hold without them.
In both grades they were added in the global-route stage (none of them is in ``4_cts.def``).
At 1.06 GHz they include the grade's 139 SLVT hold cells and 179 of its 180 LVT ones, which leak 2.40 uW, 78% of the grade's hold-cell leakage.
Timed with the tile's budget views, which the layout's stages read, the 1.15 GHz ``tex_data`` paths keep only 3.5 ps on average without their cells, and 1,159 of the cells are needed (606 for the clock offset, 553 for the margin), since those views put the tile's earliest output times earlier by the tile's hold slack and the budget margin.
At 1.06 GHz the budget views still leave those paths 31.7 ps without the cells, and the run did not show why the global-route stage added them.

At 1.06 GHz the output ports' cells alone carry 83% of the leakage but only 19% of the area, so half the area must also come from the input registers or the SRAM inputs.
At 1.15 GHz leakage and area are spread like the cells, and the flip-flop D pins hold 50% of the area and 45% of the leakage.

Not checked
-----------

The sort timed the functional constraints with ``scan_en`` free; the shift constraints were not timed.
The tile's pins were judged against the recovered tile's own views, and the budget views were read in a side run only (``--tile-timing-views``).
Each cell is judged by the worst path through its chain end, and the wires between the hold cells stay in the data path.
For paths that launch at a tile's outputs, the tile's own clock tree sits in the data path, since the launch is read at the tile's clock pin.
The check's failing case on release 1.2's own top reads a build of release 1.2 named by ``HOLD_RELEASE_DIR`` (``make hold-cells-release-case``); ``make hold-cells-cases`` runs on committed session reports of a few cells.
