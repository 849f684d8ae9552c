Design review
=============

The architecture was read against the statement of work for ordinary operation, for limits, errors and mode changes, and for its budgets, with concrete cases worked through step by step.
Each finding below was fixed in the architecture before design work, and the specification (:doc:`plan`, :doc:`interface`) states the result.
Bench runs are named as ``signoff run signoff/tfu.toml --only bench`` prints them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - Steady 32-bit stream with ``tex_ready`` low for one cycle: the word read for the next stage leaves the SRAM outputs while the pipeline holds, so a texel is converted from the following request's word or from unknown data.
     - serious
     - While the pipeline holds, each SRAM reads again the line of its last read from a 7-bit copy; the refill rule protects that line.
     - bench run ``test=ready_phase``, against an SRAM model whose read data turns wrong unless it is read again, and the read check of ``tb/tfu_bind_checks.sv`` at all eight SRAMs (``make mutant-checks``)
   * - R2
     - A fill and a request naming the same line accepted at the same edge reach the SRAM's write and read ports at the same edge, giving unknown data.
     - serious
     - The fill port's registers are the SRAMs' write registers, so the write is at edge 1 and the first read at edge 2.
     - bench run ``test=fill_race``
   * - R3
     - No spare latency cycles: in a steady two-pass stream each request leaves exactly 13 cycles after acceptance, and a single-pass request behind a four-pass one leaves after 14.
     - serious
     - Single-pass latency is 11; the 13-cycle limit is stated for streams of one- and two-pass requests, and longer cases follow the stated slot rule.
     - bench runs ``test=latency`` and ``test=workload`` (``FIGURE latency_cycles``)
   * - R4
     - With only a registered ``tex_ready`` a beat is offered twice or the port runs at half rate.
     - serious
     - ``tex_ready`` enters each tile on its north edge and pops the output buffer in its own cycle; the hold uses only registers.
     - bench runs ``test=ready_toggle`` and ``test=workload`` (``FIGURE lane_throughput_pct``)
   * - R5
     - The ready registers still read 1 in the cycle where reset is first sampled, so a fill and a request are accepted while the logic is in reset.
     - serious
     - The port handshake registers clear at the first edge that samples ``rst_n`` low, straight from the pin; transfers at that edge are discarded.
     - bench run ``test=reset_traffic``
   * - R6
     - A clock gate closed by the hold keeps a synchronous reset out of its registers, and stale beats come out after reset.
     - serious
     - While the registered reset is low every clock gate is enabled and the hold is low; reset lasts at least two cycles.
     - bench run ``test=reset_stall``; four-state reset with ``tex_ready`` low and high on the RTL and synthesized netlists (``make fourstate-tile fourstate-top``)
   * - R7
     - With one lane a tile a pass can serve texels that no lane can take.
     - serious
     - A pass serves at most one texel a lane, and each tile assembles texels 2t and 2t+1 in its output buffer.
     - bench runs ``test=random`` and ``test=workload`` at ``LANES_PER_TILE`` = 2; the tile's unit harness at one lane (``tests/unit/run.sh``); the whole bench at one lane (``tests/lanes/run_one_lane.sh``, every run passes, throughput 50%)
   * - R8
     - Sign-off adds the stated 2.0 mW to the SRAM's own Liberty power (about 5.7 mW with both clocks running), so each SRAM counts about 7.7 mW.
     - serious
     - The specification states how the assumption is applied, the SRAM clocks are gated by activity, and the grid over the SRAMs is sized for the larger figure.
     - top-level sign-off ``power`` and ``ir`` on the routed top: each SRAM draws 3.72 to 3.75 mW from its own view on the workload in run 3 (``runs/top_r8_r10.txt``), sign-off adds the 2.0 mW, and the static drop on VDD is 1.49% on the closed top in run 20 and 1.48% after recovery in run 22 (``runs/release_1_1.rst``), against the top's 2%
   * - R9
     - The top level costs about 24,000 cells rather than 18,000.
     - minor
     - The floorplan carries the larger figure and the trial synthesis settles it.
     - trial synthesis cell count by unit (``runs/trial_synthesis.rst``): 17,073 cells of the top's own logic
   * - R10
     - The longest path is about 335 um, not 230.
     - minor
     - The budget is restated (about 675 of 943 ps at SS with 5% OCV); no wire stage is planned.
     - that path at SS, placed (``runs/trial_placement.rst``, +124 ps) and routed with the clock tree (``runs/top_r8_r10.txt``, +128.3 ps over 366 um)

Review of release 1.0
---------------------

Release 1.0 was read again against its own records before leakage recovery was planned anew, with the same rule: each finding names a case that fails or a figure that no record explains.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R-1.0-1
     - Flat timing of the recovered pair read +0.9 ps of setup at SS inside tile 1, where the recovered tile alone read +11.1 ps.
     - serious
     - Flat timing read the layout tool's own SPEF of both levels, while sign-off extracts the layout in OpenROAD, and inside a tile the two differ by 5 to 10 ps on some paths. Flat timing, the timing views and every check now read sign-off's extraction (``STAGE.rcx.spef``) before the constraints.
     - ``make boundary-timing boundary-timing-recovery``: the 100 worst register-to-register setup and hold endpoints of the tile agree alone and flat within 0.03 ps in all eight copies, at SS and FF in both modes; ``make checks-cases`` shows it failing by 10.35 ps with the layout tool's SPEF
   * - R-1.0-2
     - Through the tile's timing view the top read the SRAM read bus 28 ps better than flat timing, and the recovery stage read a port path into a clock gate 17.5 ps better than sign-off.
     - serious
     - The 28 ps was flat timing on the layout tool's extraction against the top's sign-off on OpenROAD's. The 17.5 ps was the stage reading its constraints before its parasitics, so that the port budgets took another reference register. Both now read sign-off's extraction first.
     - ``make model-check`` and ``model-check-closed``: every arc of the tile's models within 1.7 ps and of the macro's within 3.8 ps; ``make checks-cases`` shows it failing on a ``lane_word`` setup table raised by 10 ps; ``flow/scripts/stage_agreement.py``: the stage within 0.6 ps of sign-off on the top's worst port and register paths
   * - R-1.0-3
     - The recovery margins (10 ps at the tile, 40 ps at the top) came from failed runs, not from the disagreements that they must cover.
     - moderate
     - Each margin is the flat bound plus the measured disagreements plus a guard, derived in :doc:`plan` ("Timing margins"): 14 ps of setup at the tile, 25 ps at the top, 7 ps of hold at both.
     - ``make flat-timing-recovery`` fails under +10 ps of setup and +5 ps of hold; ``make macro-leakage`` fails above release 1.0's own-cell leakage
   * - R-1.0-4
     - Nine pairs of the top's south-edge pins stood on neighbouring M5 tracks, and the macro's abstract kept only 0.024 um clear beside each pin.
     - moderate
     - The tiles' scan ports take free tracks, and the floorplan stage fails when two pins of different nets stand closer than two tracks; the abstract keeps 0.048 um, like the tile's.
     - the check at the end of ``flow/top/pins.tcl`` (closest pair 0.096 um apart), and ``make check-cases`` with two texel pins side by side
   * - R-1.0-5
     - The hand-off views had no Vt report, which the statement's acceptance lists.
     - minor
     - ``make views`` writes ``LEVEL_vt.rpt`` of each level beside the other views.
     - the views check holds each report to the Vt targets; ``make views-cases`` shows it failing on six faulty reports
   * - R-1.0-6
     - ``tools/README.rst`` held a paragraph inside its Steps table and named the wrong script for scan flush and reset, and R8 above quoted the drop of run 3.
     - minor
     - Both documents corrected.
     - ``ci-docs``: every document under ``doc/``, ``runs/`` and ``tools/`` parses without error or warning, and ``make docs-cases`` shows the check failing on a broken table

Review of release 1.1
---------------------

Release 1.1 was read against its records in the same way before the 1.15 GHz grade was planned.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R-1.1-1
     - The tile timed ``lane_word`` against a 630 ps input budget, while the top's path from the SRAMs reached the pin up to 88 ps later at SS, so the tile's own sign-off did not cover the paths behind its lane inputs.
     - serious
     - Every tile budget now follows from flat timing of the macro: each port's first or last cell in the eight copies is compared with the tile alone, at SS and FF on both pairs, with a margin of 10 ps (:doc:`plan`, "Tile port budgets"). The top is now laid out against budget views of the tile, its own views with each port's arcs moved by the tile's slack there plus that margin, so it keeps every port inside the budgets by construction instead of by its own margin behind the tile's model, and the functional constraints are now an input of every layout stage. ``lane_word`` takes 765 / 35 ps at 1.06 GHz and 745 / 40 ps at 1.15 GHz; the other budgets give the top what its paths take where the tile has slack to spare. The top's recovery keeps the flavours of the cells on every path into and out of the tiles, since its swaps took ``lane_word`` 116 ps later than the closed top delivers it.
     - ``make tile-budgets`` in both grades; ``make checks-cases`` shows it failing on constraints whose ``lane_word`` budget sits 20 ps inside what the macro needs
   * - R-1.1-2
     - The model check compared the views at SS and FF in functional mode only.
     - moderate
     - The check compares every delivered corner (SS, TT, FF) in functional mode and the scan ports' arcs in shift mode, in both grades.
     - ``make model-check`` and ``model-check-closed``; ``make model-check-cases`` fails on a raised setup arc at SS, at TT and on ``scan_in`` in shift mode
   * - R-1.1-3
     - The macro's abstract kept other nets 0.048 um from each pin's sides, which blocked the neighbouring track at every pin once pins stood two tracks apart.
     - minor
     - The side keep-out is gone from the macro's abstract, since M5's side spacing is the gap to the next track; the end-of-line keep-out of 0.072 um stays (:doc:`integration`, "Pins").
     - ``abstract_pins.py --check`` in the views, and ``make check-cases`` with metal straight ahead of a pin, which fails, and on the next track, which passes
   * - R-1.1-4
     - The top grew from 16,994 synthesized cells to 33,854 placed, and no document said what the added cells were.
     - minor
     - ``flow/scripts/cell_kinds.py`` sorts each level's cells into those kept from synthesis and those that layout added, by kind, and the sizes table of :doc:`plan` gives them for both levels and both grades.
     - ``make cell-kinds`` in ``make checks``; ``make cell-kinds-cases`` fails on a cut netlist and a cut DEF
   * - R-1.1-5
     - A new checkout re-extracted the tile, whose SPEF then differed in its date line alone, and the top was laid out again from it.
     - minor
     - The GDS, extraction, view constraints and Vt report steps run on content stamps, like every other stage.
     - the 1.06 GHz tile built from a clean checkout of ad86760 came out byte for byte equal to the working build of the same files (``runs/release_1_2.rst``); a rerun in a new checkout was not timed stage by stage
   * - R-1.1-6
     - Once the functional minimums of the lane inputs rose above 0, the tile's repairs stopped padding the lane words' paths into the D pins, and in shift mode, whose constraints kept a minimum of 0, hold failed by 29 ps at SS.
     - serious
     - The shift constraints take the functional minimums of the lane inputs and ``texel_ready``, which the top drives from the same registers in both modes.
     - the recovery stage's timing of both modes at every corner, and sign-off's ``slack`` check of each tile configuration
   * - R-1.1-7
     - The 1.06 GHz tile's outline followed from its synthesized cell area, so when its budgets changed it came out one site narrower, the macro 3 um narrower, and 1,822 of the macro's pins one track away from the 1.15 GHz grade's.
     - serious
     - Both grades' tiles take release 1.1's 1020 sites by 306 rows from ``flow/tile/settings.tcl``.
     - ``make abstract-compare``, which found it on the clean build of ad86760; the fix is in 3f59087, and its rerun is in ``runs/release_1_2.rst``
   * - R-1.1-8
     - The 1.15 GHz top met its own timing with its 15 ps margin, but flat timing of its recovered pair read ``req_valid`` into the request queue's clock gates at +4.1 ps against the bound of 10 ps: flat timing counts every input from the mean clock arrival over all the macro's registers, 22.2 ps after the mean over the top's own registers that the top's timing counts from.
     - serious
     - At 1.15 GHz the top's stages from the clock tree to the final database read every latest input arrival 22 ps later than the constraints give (``input_allowance``, :doc:`plan`, "The 1.15 GHz grade"); the constraints, the views and sign-off are unchanged, and the 1.06 GHz grade's layout came out byte for byte the same with an allowance of 0.
     - ``make flat-timing-recovery`` of the 1.15 GHz grade (+13.9 ps on the pair laid out from a433b4b, ``runs/release_1_2.rst``)
   * - R-1.1-9
     - The model check guarded parasitics by file dates, which a rerun of unchanged stages left out of order, and every extraction of an unchanged layout changed the SPEF's date line and with it the stamps of every later stage.
     - minor
     - The extraction writes a fixed date line and the digest of the DEF it read beside the SPEF, and the model check compares that digest with the DEF beside the netlist it times.
     - ``make model-check-cases`` fails a session on the tile's parasitics whose record names the top's DEF; extracting the 1.15 GHz tile's closed DEF again gave the same file but its date line
   * - R-1.1-10
     - The tile's abstract joined each pin net's own wires inside the pin's window to the pin, but not its vias, so a pin whose wire the router had left in two pieces joined by a via came out with a gap: 3 nm at the 1.15 GHz tile's ``texel_data[101]``, on which the whole run of the 1.15 GHz top found 40 end-of-line keep-out markers, five in each copy.
     - serious
     - The pin windows list each via's metal too, and the part of a via that bridges two pieces of the pin's wire on the pin's layer joins the pin; the rest of a via's metal stays out, since adding it all lengthened 17 of the 1.06 GHz tile's pins by 11 nm and its top, laid out again, leaked 20 uW more.
     - ``make check-cases`` with a pin of two pieces and a via across the gap; the routing check of the 1.15 GHz top's whole runs (``runs/release_1_2.rst``)
   * - R-1.2-1
     - The top's own cells held 7,546 hold buffers at 1.06 GHz and 8,313 at 1.15 GHz, a fifth of its placed cells, where the plan expected about 3,200 on the SRAM inputs. Sorted by endpoint and cause (``runs/hold_cells_1_2.rst``), most sat behind ``fill_data`` and ``req_data`` on input registers clocked 27 to 39 ps after the mean that the inputs' minimum delay counts from, and on SRAM inputs whose clock pins came 26 to 34 ps after their launching registers; 1,585 and 1,410 on ``tex_data`` were not needed on the tiles' own views.
     - serious
     - :doc:`plan`, "Clock plan": hold repaired once on the global routes, in RVT with the kit's delay cells, padding only the ends that miss its margin of 13 ps; at 1.06 GHz the SRAM pins 35 ps ahead of the top's mean and every other gate aimed at the mean.
     - ``make hold-cells`` against release 1.2's area and leakage (half of each); layouts 11 to 21 in ``runs/clock_plan.rst``
   * - R-1.2-2
     - The tiles' registers and the top's own were clocked apart by whatever the tree gave: 22.2 ps at SS on the 1.15 GHz pair of afa7ae6, 21.7 ps on the 1.06 GHz release, 0.1 ps on the released 1.15 GHz top, whose own registers spread over 55.3 ps at SS where the tree stage had estimated 15.7 ps; the fixed input allowance of 22 ps held the 1.15 GHz top's inputs 22 ps tighter than flat timing needed.
     - serious
     - One target arrival for both groups, no delay buffer on the tiles' pins, the tiles' branch buffers sized to the tiles' insertion at their pins' slew, the root buffers sized to the insertion delay, estimates from the extraction rules from the tree on and no rebalancing after the tree stage; the input allowance goes.
     - ``make clock-targets`` (mean offset at SS and FF, skew, SRAM window, tree estimate against the routed tree, insertion delay at SS, TT and FF)
   * - R-1.2-3
     - A change to an input of the top's layout that leaves the design's intent alone (one bridged pin in a tile's abstract) moved the closed 1.15 GHz top from 6.2% to 20.7% SLVT in its own cells; release 1.2's own flow, laid out again with the placement density 0.01 higher and lower, moved the 1.06 GHz top's own leakage by +31% and +67% and the 1.15 GHz top's SLVT by 13 points.
     - serious
     - ``make robustness`` lays out the grade's top twice more with one stated change each and fails past 5 points of SLVT or 30% of own-cell leakage; the causes of the spread are traced in the stage that widens it.
     - ``make robustness`` and ``make robustness-cases`` (release 1.2's figures are in ``runs/robustness_1_2.rst``)
   * - R-1.2-4
     - The model check's worst-arc table in :doc:`integration` was still release 1.1's.
     - minor
     - The table gives both grades' worst arcs from the release 1.2 databases rebuilt from 5b365e4.
     - ``make model-check`` through ``make views`` of both grades
   * - R-1.3-1
     - Review of the clock plan: the SRAM clock advance was bounded by one enable path from one startpoint, from a start taken as on target, while release 1.2's SRAM pins sat 26 to 34 ps late and the same move also costs the SRAM inputs' and the ``last_line`` flip-flops' setup.
     - serious
     - The plan bounds the whole move from release 1.2's position by every endpoint that the gates clock, which at 1.06 GHz keeps more than 80 ps past the margin; ``last_line``'s shift-mode hold is left to the hold repair, which sees ``scan_en`` free.
     - flat timing of the closed and recovered pairs in both modes, ``make flat-timing`` and ``make flat-timing-recovery``
   * - R-1.3-2
     - Review: the 1.15 GHz grade's planned 5 ps advance lay under one tree level, past the read gates' enable slack less the margin, for a few ps of gain.
     - serious
     - No gate moves at 1.15 GHz; the SRAM window there is one level either side of the tree's own place.
     - ``make GRADE=1150 clock-targets``
   * - R-1.3-3
     - Review: the SRAM write data's need was worked at SS against an FF figure that the hold-cell record contradicts (52.9 ps of data path, not 23).
     - minor
     - The plan works it at FF from the record's terms: 35 ps at SS is 21 ps at FF, which leaves the mean path about 15 ps past the margin.
     - ``make hold-cells`` on the new layouts
   * - R-1.3-4
     - Review: the stated means left the 1.15 GHz hold cells above half of release 1.2's area, and at 1.06 GHz LVT and SLVT hold cells on ``tex_data`` leaked more than the whole leakage bound.
     - serious
     - Hold repair in RVT only, padding only the ends that miss its margin, which also took the area to a quarter of release 1.2's at 1.06 GHz.
     - ``make hold-cells`` of both grades
   * - R-1.3-5
     - Review: the 35 ps skew bound could not hold while gated register groups (fill, request, crossbar control) stayed 27 to 40 ps after the mean.
     - serious
     - At 1.06 GHz every clock gate but the SRAMs' is aimed at the top's mean after the tree.
     - ``make clock-targets``
   * - R-1.3-6
     - Review: the 1.15 GHz insertion delay at TT and FF came from routed wire that the better estimates remove, so a tree of cells cannot meet all three corners of release 1.2.
     - serious
     - The root buffers are sized to SS and FF together, and the tiles' branch before and after them; a root placed 40 to 80 um farther from the clock pin, whose wire would delay all corners alike, met SS and FF together on the tree stage's global route but lies inside the tiles' row (layout 24 of ``runs/clock_plan.rst``). On layout 30 the 1.15 GHz insertion delay at TT is met (-4.2 ps) and the one at FF stays open in ``signoff/pending`` (-7.9 ps).
     - ``make GRADE=1150 clock-targets``, which reports the pending target OPEN
   * - R-1.3-7
     - Review: the group bounds were not tied to the routed database, where two groups may drift 10 ps each way from the tree stage's estimate.
     - minor
     - Every clock target is checked flat on the routed pair with sign-off's extraction; the drift bound stays at 10 ps, against 4 to 8 ps measured.
     - ``make clock-targets``
   * - R-1.3-8
     - Review: the ``tex_data`` cells' cause was given as the tiles' budget views, which the hold-cell record contradicts (31.7 ps left under them at 1.06 GHz), and raising the tile's output budget by all its slack would leave the tile under its own margin.
     - minor
     - The plan gives the cause as the repair on the global routes, now done once on the routed tree's estimate; a raised budget was tried by 10 ps and taken back (``runs/clock_plan.rst``).
     - ``make hold-cells``
   * - R-1.3-9
     - Review: the timing margins were not derived again for the tiles on the top's mean, which takes the fourth row of "Timing margins" from 10.6 and 17.7 ps to at most 5 ps.
     - minor
     - The margins stay as derived: on layout 26 of ``runs/clock_plan.rst`` the row measured -1.8 ps at 1.06 GHz and +0.8 ps at 1.15 GHz at SS (the mean over all the macro's registers against the top's own), under the 10.6 ps that the top's setup margin takes for it; the margins were not lowered to it.
     - ``make clock-targets`` and ``make flat-timing-recovery`` of both grades
   * - R-1.3-10
     - Review: figures that the plan rested on (the SRAM window, the TT and FF insertion delays) were only referred to, and the SRAM-derived figures were not marked as estimates.
     - minor
     - The plan states the window and every insertion delay and marks the SRAM's figures as estimates from its typical view.
     - ``python3 flow/scripts/check_rst.py doc``
   * - R-1.3-11
     - Sign-off's drc of layout 26's 1.06 GHz top found two M5 end-of-line spacing markers (39 nm against 40 nm) at tile 4's south edge: the top's scan net ``_01264_`` ended its via landing under the tile's ``scan_en`` via metal, which lay inside the pin's window in no shape of the tile's abstract, since the window clears the writer's cover and via metal that joins no pieces of the pin's wire was left out of the pin (R-1.1-10).
     - serious
     - Via metal in a pin window joins its pin where it touches the pin's own metal on the pin's layer, and any other via metal in a window stays covered (``flow/scripts/abstract_pins.py``). Covering the pin's own via metal instead (layout 27 of ``runs/clock_plan.rst``) put 375 end-of-line keep-out markers of M5 between the top's wires into the pins and the new obstructions in sign-off's routing check, and was taken back.
     - ``make check-cases`` (a pin's via metal past its wire's end in the pin, another net's via metal in the obstructions); sign-off's drc, routing, electrical and slack checks of layout 28's 1.06 GHz top passed; the whole runs of layout 30 passed drc and routing on both grades' tops (runs 49, 51 and 53 of ``runs/README.rst``)
