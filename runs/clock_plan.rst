Clock plan: the layouts that led to it
======================================

These are the layouts of the 1.06 GHz top that took the clock from release 1.2's tree to the plan in :doc:`../doc/plan` ("Clock plan"), each changing one or two things against the one before, with the tile and the rest of the flow as in release 1.2.
Figures are flat on the routed closed pair with sign-off's extraction (``make flat-timing``), means of the clock arrival in ps at SS and FF, and the top's hold cells in its final database.
The layouts were made one after another in one working build, so only the last of each series stands in a build, and its commit is named where it was committed.

.. list-table:: 1.06 GHz top, closed pair
   :header-rows: 1

   * - layout
     - change
     - top's own, SS / FF
     - tiles', SS / FF
     - all, SS / FF
     - hold cells
     - flat setup / hold (ps)
   * - release 1.2
     - (rebuilt from 5b365e4)
     - 312.6 / 187.7
     - 337.8 / 202.5
     - 334.3 / 200.5
     - 7,546
     - +24.7 / +9.7
   * - 1
     - no ``BUFx4`` on the tiles' clock pins
     - 313.2 / 186.2
     - 315.1 / 187.9
     - 314.9 / 187.7
     - 9,303
     - +24.7 / +9.4
   * - 2
     - estimates from the extraction rules in every stage
     - 298.6 / 186.3
     - 296.7 / 181.8
     - 296.9 / 182.4
     - 6,357
     - +24.7 / +10.4
   * - 3
     - tree built on M5's estimate, rules from the tree on
     - 309.0 / 184.9
     - 305.5 / 183.3
     - 306.0 / 183.5
     - 7,211
     - +24.7 / +9.9
   * - 5
     - rules throughout, SRAM gates 35 ps up the tree, delay cells for hold
     - 304.8 / 189.4
     - 295.4 / 180.8
     - 296.7 / 182.0
     - 5,409
     - +24.7 / -0.6
   * - 7
     - tree stage on global routes with the tree rebalanced there
     - 317.7 / 192.2
     - 303.1 / 184.4
     - 305.1 / 185.5
     - 6,330
     - +24.7 / +1.5
   * - 8
     - as 3, SRAM gates moved, hold repaired on the global routes only
     - 308.7 / 187.2
     - 295.9 / 181.1
     - 297.7 / 182.0
     - 6,294
     - +24.7 / +8.8
   * - 11
     - as 8, hold in RVT only, the tiles' branch buffers sized to the tiles' insertion
     - 298.7 / 178.9
     - 301.4 / 180.1
     - 301.0 / 179.9
     - 4,484
     - +24.7 / +6.1
   * - 12
     - as 11, root buffers sized to the insertion delay, write gates 35 ps ahead, fill and request gates aimed at the mean
     - 317.2 / 186.4
     - 325.8 / 188.2
     - 324.6 / 187.9
     - 5,204
     - +24.7 / +8.3
   * - 13
     - as 12, tiles' insertion read from their view at their pins' slew, every other gate aimed at the mean
     - 317.0 / 186.8
     - 313.8 / 186.2
     - 314.3 / 186.3
     - 5,302
     - +24.7 / +9.2
   * - 15
     - as 13, SRAM pins ahead by the tree builder from a copy of the SRAM's view with a 35 ps clock tree path, tree frozen after the tree stage
     - 331.7 / 196.8
     - 327.7 / 195.0
     - 328.3 / 195.2
     - 5,360
     - +24.7 / +10.4
   * - 16
     - as 15, the gates, the root and the tiles' branch set on a global route in the tree stage
     - 304.9 / 185.1
     - 304.1 / 186.6
     - 304.3 / 186.4
     - 4,956
     - +24.7 / +9.2
   * - 18
     - as 16, the root and then its two buffers sized in turn from twelve cells, the tree kept out of the tree stage's own repairs
     - 318.9 / 190.9
     - 314.7 / 189.7
     - 315.3 / 189.8
     - 5,414
     - +24.7 / +9.7
   * - 21
     - as 18, hold repair padding only the ends that miss its margin of 13 ps, the root sized against the estimate's measured offset
     - 309.4 / 187.0
     - 304.9 / 185.6
     - 305.5 / 185.8
     - 1,968
     - +24.7 / +4.4

What moved the figures
----------------------

The ``BUFx4`` on each tile's clock pin was worth 25 ps at SS on its own, and without it the tiles came within 2 ps of the top's registers at both corners (layout 1).
Release 1.2's global-route stage read the tree some 50 ps late at SS on its gcell-centre estimate (365 against 315 ps at the top's registers), rebalanced the tree to that and repaired hold on it; with the extraction rules its estimate came within 1 to 2 ps of the routed tree (layout 2), and the rebalancing on the global routes now does nothing worth keeping (it was undone by its own judge in layout 2).
Building the tree itself on the rules gave a tree 14 ps shorter at SS and 1 ps at FF (layout 2), which the insertion delay does not allow, so the tree is still built on M5's estimate (layout 3), and since layout 12 the root buffers are sized to bring the insertion back.
Moving the SRAM gates up the tree adds their wires to upper nets, which delays the top's registers behind those nets against the tiles by some 10 ps (layouts 5 and 8); sizing the four buffers that drive only tile pins takes that up (layout 11).
The tiles' insertion delay follows the slew at their clock pin, 125 to 160 ps at SS in their view, so the sizing reads it from the view at each pin's slew since layout 13, after layout 12's slower buffers left the tiles 7.4 ps late.
Hold repaired once on the global routes with RVT delay cells took the hold cells from 612 to 301 um2 and their leakage from 3.09 to about 0.1 uW in layout 11.
Layout 12 moved the fill and request gates and added hold cells on the paths out of those registers (5,204 cells, 353.8 um2); the skew over the registers off the SRAM gates was 60.6 ps at SS there, from the crossbar's control gates 40 ps late, which layout 13 aims at the mean with every other gate.
In layout 13 the skew was still 75.8 ps: the SRAM gates, hung by hand on upper nets with long wires, slowed the registers behind those nets (the crossbar's ``lane_valid`` and the SRAMs' ``last_read`` up to 374 ps at SS), and the SRAM pins landed 15 to 60 ps from their aim.
Layout 15 left the SRAM pins to the tree builder, with a clock tree path of 35 ps on the SRAM's clock pins in the tree stage's copy of its view: the pins came out 28 to 34 ps ahead at SS within 6 ps of each other, and the skew fell to 34.4 ps, but the tree was 19 ps long at SS, since the root's size was chosen on the placement's estimate, which read the routed tree 17 ps early there.
Layout 16 sets the gates, the root and the tiles' branch on a global route of the whole design in the tree stage; the tree stage's estimate then read every group of the routed tree within 4.1 ps, and 15 of the 16 clock targets passed, the insertion delay at SS being 7.6 ps short, since the root took one of two cells 18 ps apart.
Layouts 17 and 18 size the root and then its two buffers in turn from twelve cells, which brought the tree stage's estimate to 314.6 ps at SS and 187.4 ps at FF against the aim of 312.5 and 187.7 ps; routed and timed flat the top's mean came out 4.5 ps (layout 17) and 4.3 ps (layout 18) later than that estimate at SS, so the insertion delay at SS missed its 5 ps bound by 1.6 and 1.4 ps, and it is the one clock target of the 1.06 GHz grade still open.
In layout 18 every group of the routed tree lay 2.9 to 3.5 ps before the tree stage's estimate, at both corners.

Hold cells and leakage
----------------------

Layout 19 has the hold repair pad only the ends that miss its margin.
On layout 18's global routes, before its hold repair, the ``tex_data`` outputs kept 13.7 to 22.9 ps of hold at FF, over the 10 ps margin, and the repair reached the margin everywhere but one scan input (9.2 ps) after 2,548 cells; it then went on for eighteen more passes padding ends that met the margin, to 5,398 cells, and left the outputs at 39 to 46 ps.
With the rule it took 1,806 cells to reach the same margin (a session of the stage's own steps on layout 18).
On layout 19 the top's hold cells came to 1,822, 146.84 um2, 24.0% of release 1.2's area and 1.3% of its leakage, but the ends sat at the margin, and flat timing of the recovered pair read one scan path (``u_request.entry1_data[16]`` into ``u_pass_sched.pass_line[54]``'s scan input) at 4.0 ps at FF, under the bound of 5 ps.
Layout 20 raises the top's hold margin to 13 ps: 1,980 cells, 158.97 um2, 26.0% of release 1.2's area and 1.4% of its leakage, and every flat bound met, with the insertion delay at SS 6.2 ps long.
Layout 21 aims the root's size 4.3 ps early at SS and 3.5 ps at FF, by which flat timing of layouts 17, 18 and 20 read the top's mean later than the tree stage's estimate; all 16 clock targets of the grade then passed (insertion delay 309.4, 230.6 and 187.0 ps) and the hold cells came to 1,968, 160.15 um2, 26.2% of release 1.2's area.
On that layout one scan path (``u_request.entry1_data[14]`` into ``u_pass_sched.pass_word[14]``'s scan input) keeps only 4.4 ps of hold at FF flat, closed and recovered: the global routes read it at the 13 ps margin, the routed wires at 5.8 ps, and the final stage's repair rounds on the routed wires, which took it to 12.9 ps, were undone because they put more pins near their slew and load limits.
The 1.15 GHz top on the same flow met 13 of its 16 clock targets and the hold cells (2,067 cells, 25.2% of release 1.2's area), and missed the skew (50.4 ps), the insertion delay at TT and FF (7.9 and 11.8 ps short) and its SLVT and leakage targets (13.0% and 76.07 uW).

The figures below of layout 18 were taken before that rule.
On layout 18 the top's hold cells are 5,433 delay cells and buffers, all RVT, 363.96 um2 and 0.184 uW at TT: 59.5% of release 1.2's area and 6.0% of its leakage (``make hold-cells``), against the bound of half of each.
Of them, 1,636 (95 um2 on layout 16) sit on ``tex_data`` outputs that need none.
Before the global-route stage's hold repair, the ``tex_data`` outputs keep at least 12.4 ps of hold at FF on the budget views, over the 10 ps margin, so these are the cells that the repair added past its margin (above).
The 1,551 on the fill and request input registers (128.5 um2 on layout 16) answer a clock offset of 26 ps at FF against the inputs' reference register, and the repair took their hold about 18 ps past its 10 ps margin on average, as it did on the SRAM write data.
Without the LVT and SLVT hold cells of release 1.2, the top's own cells leak 18.34 uW at TT after recovery (26.49 in release 1.2), so the macro's own cells leak 75.62 uW, under release 1.2's 83.76 uW.

Layouts 22 to 26: both grades
------------------------------

From layout 22 on, both grades were laid out on each change, in one working build each (figures from ``make checks`` of each grade on that build; sign-off's slack and electrical checks on the closed tops where named).

- Layout 22: the final stage's repair on the routed wires aims hold at 10 ps instead of 13 and makes no design repair, and pins over their library's limits get a buffer by an ECO of the final stage (doc/plan.rst, "Clock plan", "Hold").
- Layout 23: the tree stage sizes the drivers of the top's register groups that lie over 8 ps from the mean (``trim_leaf_groups``), and the tree stage's and the global-route stage's SLVT passes change only the cells of the failing paths (``-few_cells``).
- Layout 24: the routed repair pads only the ends that miss its margin, the tiles' branch buffers are sized each for its own two tiles, and the root took a place 40 to 80 um north of the tree builder's (below); the place was lost in the stage.
- Layout 25: as 24 without the root's new place, with the tiles' branch sized before the root.
- Layout 26: as 25 with the tiles' branch sized again after the root.

.. list-table:: 1.06 GHz, flat on the routed pair
   :header-rows: 1

   * - layout
     - skew at SS (ps)
     - insertion SS / TT / FF (ps)
     - all against own, SS / FF (ps)
     - hold cells, count / area
     - recovered pair, setup / hold (ps)
   * - 21
     - 34.4
     - 309.4 / 230.6 / 187.0
     - -3.9 / -1.2
     - 1,968 / 160.2 um2
     - +15.0 / +4.4
   * - 22
     - 34.4
     - 309.4 / 230.6 / 187.0
     - -3.9 / -1.2
     - 1,971 / 160.4 um2 (26.2%)
     - +15.0 / +9.6
   * - 23
     - 21.9
     - 309.9 / 231.2 / 187.6
     - -3.4 / -1.2
     - 1,908 / 154.5 um2 (25.2%)
     - +15.0 / +8.7
   * - 24
     - 21.7
     - 304.9 / 227.4 / 184.3
     - -0.2 / +1.1
     - 1,976 / 154.4 um2 (25.2%)
     - +15.0 / +5.4
   * - 25
     - 20.8
     - 310.7 / 232.5 / 188.8
     - -1.8 / +0.3
     - 1,929 / 154.9 um2 (25.3%)
     - +15.0 / +8.5
   * - 26
     - 20.8
     - 310.7 / 232.5 / 188.8
     - -1.8 / +0.3
     - 1,929 / 154.9 um2 (25.3%)
     - +15.0 / +8.5

.. list-table:: 1.15 GHz, flat on the routed pair
   :header-rows: 1

   * - layout
     - skew at SS (ps)
     - insertion SS / TT / FF (ps)
     - all against own, SS / FF (ps)
     - hold cells, count / area
     - SLVT closed, own leakage recovered, macro's own (uW)
     - recovered pair, setup / hold (ps)
   * - 21, 22
     - 50.4
     - 318.3 / 235.2 / 189.3
     - +4.3 / +0.4
     - 2,067 / 176.3 um2 (25.2%)
     - 13.0%, 76.07, 250.06
     - +17.2 / +8.8
   * - 23
     - 38.4
     - 317.7 / 234.7 / 188.9
     - +4.2 / +0.3
     - 4,727 / 371.4 um2 (53.0%)
     - 0.2%, 25.13, 199.12
     - +17.2 / +9.8
   * - 24
     - 40.0
     - 285.5 / 213.8 / 174.3
     - +8.6 / +1.1
     - 2,456 / 199.8 um2 (28.5%)
     - 0.0%, 22.26, 196.25
     - +8.4 / +9.8
   * - 25
     - 36.5
     - 322.5 / 238.9 / 192.5
     - 0.0 / -3.4
     - 2,931 / 240.4 um2 (34.3%)
     - 0.0%, 22.29, 196.27
     - +17.1 / +8.4
   * - 26
     - 23.9
     - 319.9 / 236.5 / 190.4
     - +0.8 / -2.7
     - 2,598 / 207.5 um2 (29.6%)
     - 0.0%, 23.42, 197.40
     - +17.2 / +5.9

What each change did:

- The hold round on the routed wires is kept with a target of 10 ps, where with 13 ps it stopped at 12.9 ps and was weighed against the pins that it brought near their limits: the scan path that layout 21 left at 4.4 ps flat at FF came to 9.6 ps.
  With padding of every end near the margin the 1.15 GHz top's routed round of layout 23 took 2,306 hold cells for 58 ends under the margin, 53.0% of release 1.2's area; padding only the ends that miss (layout 24) took it back to 28.5%.
  At 1.06 GHz the ends then sit at 10 ps in the layout's own timing, and flat timing read one scan path 4.6 ps lower on layout 24 (5.4 ps, against the bound of 5 ps) and 8.5 ps on layout 25.
- The routed repair's design repair was undone in every round of layout 21 at both grades; without it the 1.15 GHz top's one net over the slew limit (``net29436``, 125 um behind a ``BUFx6f_ASAP7_75t_SL``, four pins at up to 376 ps against 320 ps) took one ``BUFx4_ASAP7_75t_R`` from the ECO, and sign-off's electrical check of layout 22 passed at both grades (setup +61.8 and +64.4 ps, hold +9.6 and +8.9 ps in its slack check).
- Sizing the register groups took the 1.06 GHz skew from 34.4 to 21.9 ps, and the 1.15 GHz top's own registers from 50.4 to 31.2 ps; what was left at 1.15 GHz lay in the tiles' pins, 186 to 205 ps from ``clk`` at SS with one cell on all four branch buffers.
- With SLVT only on failing paths, the 1.15 GHz top's tree stage and global-route stage added no SLVT cell, where layout 21's tree stage had swapped 1,905 cells to SLVT on paths that met and none of its ten failing ends (``tex_ready`` and ``rst_n`` into the tiles) came in; the closed top's own cells went from 13.0% SLVT to 0.2% and their recovered leakage from 76.07 to 25.13 uW, and the routed repair closed setup from -0.4 to +15.0 ps without SLVT.
- Each branch buffer sized for its own two tiles brought the tiles' pins within 7.5 ps of each other at SS in the tree stage's estimate of layout 24; sizing the root and its two buffers after that (layout 25) spread them again, to 186 to 203 ps routed, since each of the root's two buffers drives half the tiles.
- Sizing the tiles' branch again after the root (layout 26) took the 1.15 GHz skew to 23.9 ps and met every clock target of the grade but the insertion delay at TT and FF (6.6 and 10.7 ps short); at 1.06 GHz the second sizing kept the first one's cells, and every figure of layout 26 equals layout 25's.
  Layout 26 is the flow of 8a214a0; its 1.15 GHz own checks (``make GRADE=1150 checks``) passed but for the two clock targets listed in ``signoff/pending``, which the check reports OPEN.

The root's place (layout 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's insertion delay at 1.15 GHz is 0.63 times as long at FF as at SS, and the trees of cells of layouts 21 to 23 gave 0.59, so with SS on aim FF came out 11.8 to 12.2 ps short (review finding R-1.3-6).
Wire delays every corner alike, so the tree stage of layout 23's 1.15 GHz top was timed with the root buffer moved north of the tree builder's place: 40 um north with a ``BUFx12f_ASAP7_75t_R`` read 319.2 and 196.5 ps at SS and FF on its global routes, against 315.7 and 186.7 ps in place, and the tree stage of layout 24 chose 50 um with a ``BUFx12f_ASAP7_75t_L`` (316.6 and 199.4 ps against the aims of 315.1 and 197.6 ps).
That place lies inside the tiles' row, though, which begins 10 um north of the root's place: a later step of layout 24's tree stage took the root back to 6 um north of its place, and the insertion delay came out 34 ps short at SS; with the place held (a scratch run of the same tree stage), the stage's placement check failed on the root over a tile.
North of the root the spine has no row left, so the root keeps the tree builder's place; places east or west of it, which would lengthen one of the root's two branches against the other, were not tried.
The insertion delay at FF of the 1.15 GHz grade stays open in ``signoff/pending``.

Robustness of layout 26
~~~~~~~~~~~~~~~~~~~~~~~

``make robustness`` of each grade laid out layout 26's top twice more, with the placement density 0.01 up and down, at 8 threads as the release layout; both grades passed, with no SLVT in any of the six tops and the own cells' leakage within 10% of the release layout's.
The spread that release 1.2's flow and layout 18 showed (own leakage +135% with the density down) came from setup repair spending SLVT on paths that met, which the SLVT passes on failing paths alone no longer do.

.. list-table:: Robustness of the top's layout 26
   :header-rows: 1

   * - figure
     - 1.06 GHz: release / up / down
     - 1.15 GHz: release / up / down
   * - worst setup, 7_recovery (ps)
     - +27.1 / +27.3 / +27.3
     - +35.0 / +35.1 / +32.5
   * - worst hold, 7_recovery (ps)
     - +8.5 / +8.4 / +7.8
     - +7.8 / +6.4 / +8.1
   * - SLVT of the own cells, 6_final / 7_recovery (%)
     - 0.0 / 0.0, 0.0 / 0.0, 0.0 / 0.0
     - 0.0 / 0.0, 0.0 / 0.0, 0.0 / 0.0
   * - hold cells, 6_final
     - 1,929 / 1,933 / 2,400
     - 2,598 / 2,871 / 2,857
   * - own leakage at TT, 7_recovery (uW)
     - 14.66 / 13.29 / 14.73
     - 23.42 / 22.02 / 23.64
   * - leakage against the release layout
     - - / -9.4% / +0.4%
     - - / -6.0% / +0.9%
   * - verdict
     - PASS / PASS
     - PASS / PASS

Sign-off's drc on layout 26, and layouts 27 and 28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A recording run of layout 26 (``make signoff SIGNOFF_ARGS=--record`` on 8ddd0b8) gave SIGNOFF PASS for the 1.06 GHz tile, whose recorded figures equalled release 1.2's, and SIGNOFF FAIL for the 1.06 GHz top on drc alone (28 checks passed), and was then stopped:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2054 s
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (281.15, 52.24) in tfu, (281.15, 52.20) in tfu; stock blocks have none
           note: the deck ran on 153 of the die's 765 windows; --seed draws others

The top's scan net ``_01264_`` ran up over tile 4 and ended its M5 via landing 39 nm below the tile's own M5 via metal of ``scan_en`` (tile x 28.416 um, 0.133 to 0.179 um), which lay inside ``scan_en``'s pin window but in no shape of the abstract: the windows clear the abstract writer's cover, and via metal that joins no pieces of the pin's wire was left out of the pin (R-1.1-10) and out of the cover alike.
Layout 27 kept every via's metal in a pin window covered in ``flow/scripts/abstract_pins.py``, but where it lay on its own pin's metal (23 more obstruction rectangles in the 1.06 GHz tile's abstract), and laid both grades out again, the tiles unchanged.
That change was taken back:

- sign-off's routing check of the 1.06 GHz top (a whole run with ``--record``, stopped after it, its figures not kept) failed on 375 end-of-line keep-out markers of M5 (``Lef58EolKeepOut``) between the top's wires into the tiles' pins and the new obstructions, the first at tile 0's south edge (54.384, 52.326 um, net ``_03202_``);
- the 1.06 GHz top against the new abstract came out with another tree: its fastest root and branch cells gave 313.5 and 192.9 ps at SS and FF on the tree stage's estimate, over the aims of 308.2 and 184.2 ps, and flat timing read the insertion delay at TT and FF 6.5 and 8.1 ps long and one input path (``req_data[43]`` into ``u_request.entry1_data[43]``) at 1.4 ps of hold at FF, under the bound of 5 ps: the registers behind the request gate were clocked 20 ps after the mean at FF, and the input's reference register, a tile's register near the mean at SS, 14 ps before it;
- the 1.15 GHz grade's own checks passed against it but for the two pending clock targets (skew 31.2 ps, macro's own cells 193.02 uW, hold cells 25.8% of release 1.2's area).

Layout 28 lets a via's metal in a window join its pin where it touches the pin's own metal on the pin's layer, and keeps any other via metal in a window covered (``flow/scripts/abstract_pins.py``, with a case for another net's via).
On the 1.06 GHz top, sign-off's routing, electrical and slack checks then passed (``signoff run signoff/tfu.toml --only drc,routing,slack,electrical``; setup +46.4 and hold +10.3 ps in the layout's own timing); its drc passed too, on the same 153 windows that had found layout 26's markers (3 of 3 items, 1,164 s).
Both grades' tops against the new abstract missed clock targets, though: at 1.06 GHz the insertion delay came out 19.3 to 19.8 ps long at every corner, and at 1.15 GHz the insertion delay at SS 8.9 ps short, the mean offset +8.4 ps, the skew 35.4 ps and flat hold at FF 4.7 ps.
Each time the top's inputs changed (the abstract in layouts 27 and 28), the tree builder built another tree, and the tree stage's steps after the trims moved it: on layout 28's 1.06 GHz top the top's mean was 315.3 ps at SS when the trims ended (``4_cts_before.balance.rpt``) and 328.6 ps at the stage's end (``4_cts.balance.rpt``), and the tiles' pins spread from 7.0 to 20.5 ps.
A scratch run of the same tree stage that legalized the placement and routed the changed nets again right after the trims read the same 315.3 ps and 7.0 ps there, and 323.3 ps and 12.9 ps at the stage's end, so the move comes with the stage's repairs and its closing global route of the whole design, not with the legalization of the resized cells.
The trims are judged on an incremental global route before those; they have to be judged after them, or the tree's routes kept through them, for the plan's targets to hold across such changes.

Layouts 29 and 30: SRAM channels within 10 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to layout 28 the SRAMs of each group of four stood 10.216 um apart, over the statement of work's limit of 10 um on channels (Targets), because the floorplan snapped their pitch of width plus channel up to the placement grid of 0.432 um; the floorplan check measured the tile row's channels alone.
Both layouts below snap the pitch down (18.144 um, 9.784 um apart), and the floorplan check measures the gaps between the SRAMs too.
Their tiles were laid out again for a comment in the tile's constraints, with the same results as before.

Layout 29 put the ``fill_data`` pins in front of the new channels, which moved 503 of the macro's 1,883 pins by up to 1.5 um off release 1.2's places.
Its tops came out with other trees: at 1.06 GHz the insertion delay 8.2 to 11.6 ps long at every corner and flat hold of both pairs 4.8 ps at FF (``req_data[79]`` into ``u_request.entry0_data[79]``), under the recovered pair's bound of 5 ps; at 1.15 GHz the insertion delay 9.7, 14.4 and 17.6 ps short at SS, TT and FF and the SRAM clock pins up to 25.2 ps after the top's mean, against the window's 20 ps.
Its sign-off was stopped after the 1.06 GHz tile (SIGNOFF PASS), and nothing of it was kept but the pending rows of commit aee3ce6, which layout 30 took back.

Layout 30 keeps every ``fill_data`` pin at its release 1.2 place, the 10 um in front of where each SRAM stood at release 1.2's pitch (within 1.3 um of its channel now), so that all 1,883 pins of both grades stand where release 1.2 has them; the SRAMs keep the new pitch.
Its tops came out with other trees again, which meet every clock target but the 1.15 GHz insertion delay at FF.
Nothing in the flow changed the trees on purpose between layouts 28 and 30: each change of the top's inputs gives another tree, and the tree stage's steps after its trims move it (layout 28, above), so these figures are those of this layout and not a fix of that cause.
The figures are the own checks of both grades (``make checks`` on the working build at 8 threads, layout files of ec1a071, the 1.15 GHz top with the final stage of faeb227 below):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz, layout 30
     - 1.15 GHz, layout 30
     - target
   * - insertion delay at SS / TT / FF (ps)
     - 312.4 / 234.3 / 190.4
     - 320.9 / 238.9 / 193.2
     - release 1.2's within 5 ps
   * - mean over all registers against the top's own, SS / FF (ps)
     - -1.4 / -0.1
     - +3.9 / -1.7
     - within 5 ps
   * - skew off the SRAM gates at SS, flat (ps)
     - 20.9
     - 26.5
     - at most 35
   * - SRAM clock pins from the top's mean at SS (ps)
     - -38.1 to -16.5
     - -1.1 to +16.9
     - -55 to -15; -20 to +20
   * - routed tree against the tree stage, worst group (ps)
     - -1.6
     - +3.7
     - within 10
   * - hold cells of the top, count / area (um2)
     - 1,930 / 156.5 (25.6%)
     - 3,728 / 289.0 (41.3%)
     - at most 50% of release 1.2's area
   * - hold cells' leakage at TT (uW)
     - 0.043 (1.4%)
     - 0.191 (22.6%)
     - at most 50%
   * - top's placed logic cells
     - 26,051
     - 29,217
     - reported
   * - SLVT, top's own cells, closed / recovered
     - 0.0 / 0.0%
     - 0.1 / 0.1%
     - 1.15 GHz: at most 10% closed
   * - top's own cells' leakage at TT, recovered (uW)
     - 14.71
     - 19.30
     - 1.15 GHz: at most 50
   * - macro's own cells' leakage at TT, recovered (uW)
     - 71.98
     - 193.29
     - 83.76 / 224
   * - flat, setup at SS / hold at FF, recovered pair (ps)
     - +15.0 / +8.5
     - +17.1 / +4.7
     - +10 / +5

The 1.15 GHz insertion delay at FF, 7.9 ps short, stays in ``signoff/pending`` for the cause of layouts 21 to 26 (R-1.3-6); its TT delay, 4.2 ps short, is met.
The 1.15 GHz pairs' flat hold at FF is 4.7 ps (``rst_n`` into ``u_hold.rst_q``), under the recovered pair's bound of 5 ps, so ``make checks`` fails there; the top's own timing reads 6.6 ps on the path, and the same layout before the final stage's second limit round gave 5.1 ps.

Whole sign-off runs with ``--record`` in the working build (runs 48 to 54 in :doc:`README`, excerpts in ``layout_30_signoff.txt``) gave SIGNOFF PASS on the four 1.06 GHz configurations and on the 1.15 GHz tile, closed and recovered.
The 1.15 GHz top failed sign-off's electrical check alone (run 53): one pin over the slew limit of 320 ps, ``limit_buffer80762/A`` at 344.9 ps at SS.
That buffer was the final stage's limit ECO, which had put it at its one load, at the far end of a 146 um wire from ``max_length30050``, and which made one round only, leaving the pin that the layout's own timing read at 352.9 ps.
The final stage now makes a second round for the pins that the first leaves, with each buffer halfway from the net's driver to its loads over the limit (commit faeb227); on the 1.15 GHz top it put one buffer at 304.0 um and left no pin over its limits.
With it the 1.15 GHz top gave SIGNOFF PASS closed and recovered (runs 55 and 56).
The 1.06 GHz top has no limit faults, and its final stage made again gave the same DEF and netlist byte for byte, so its runs stand.

Sign-off's slack and electrical checks on layout 21
---------------------------------------------------

Only these two checks of the sign-off command were run on layout 21's closed tops (``signoff run ... --only slack,electrical``); no whole sign-off run was made, so nothing here is signed off.

.. code-block:: text

   signoff 1.6d: tfu (block, asap7)
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  slack        36 of 36 items passed, 110 s
   figures: period_ns=0.943 setup_slack_ns=0.061825 hold_slack_ns=0.004498
   SIGNOFF PARTIAL tfu (not signed off): 2 passed

   signoff 1.6d: tfu-1150 (block, asap7)
           fail slew/shift/SS: 3 pins over; worst _21364_/B1 0.3594 ns (at most 0.32), max_length29438/A 0.3594 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 113 s
   figures: period_ns=0.87 setup_slack_ns=0.064429 hold_slack_ns=0.00887
   SIGNOFF FAIL tfu-1150 (not signed off): 1 passed; failed: electrical

The 1.15 GHz top has three pins of one long net over the slew limit in every mode and corner, which its final stage did not mend.
The routed 1.06 GHz top of layout 21 is ``runs/top_route_clock_plan.png``.

Robustness of layout 18
-----------------------

``make robustness`` laid out layout 18's 1.06 GHz top twice more, with the placement density 0.01 up and down (commit 729bceb's flow).
The clock and the hold cells held: the hold cells stayed within 5,433 to 5,637 and 364 to 384 um2.
Setup repair did not: with the density down the top took 5,500 more logic cells, 5.8% SLVT and 135% more own leakage after recovery, which fails the check as release 1.2's flow did (``runs/robustness_1_2.rst``); the spread lies in setup repair rather than in the clock, and the stage that widens it has not been traced yet.

.. list-table:: Robustness of the top's layout, 1.06 GHz
   :header-rows: 1

   * - figure
     - release
     - density_up
     - density_down
   * - place_density
     - 0.60
     - 0.61
     - 0.59
   * - worst setup, 6_final (ps)
     - +47.7
     - +87.1
     - +43.2
   * - worst hold, 6_final (ps)
     - +9.7
     - +10.0
     - +8.1
   * - worst setup, 7_recovery (ps)
     - +27.5
     - +27.1
     - +27.0
   * - worst hold, 7_recovery (ps)
     - +9.9
     - +10.0
     - +9.7
   * - own logic cells, 6_final
     - 29,587
     - 29,577
     - 35,089
   * - RVT / LVT / SLVT, 6_final (%)
     - 75.4 / 24.6 / 0.0
     - 76.8 / 23.2 / 0.0
     - 75.0 / 19.2 / 5.8
   * - RVT / LVT / SLVT, 7_recovery (%)
     - 83.4 / 16.6 / 0.0
     - 84.2 / 15.8 / 0.0
     - 84.0 / 11.3 / 4.7
   * - hold cells, 6_final
     - 5,433
     - 5,588
     - 5,637
   * - hold cell area, 6_final (um2)
     - 364.0
     - 366.7
     - 384.3
   * - own leakage at TT, 6_final (uW)
     - 20.30
     - 14.92
     - 47.26
   * - own leakage at TT, 7_recovery (uW)
     - 18.34
     - 13.12
     - 43.16
   * - leakage against the release, 7_recovery
     - -
     - -28.5%
     - +135.3%
   * - verdict
     - release
     - PASS
     - FAIL

Layouts left out of the table
-----------------------------

Layout 4 set the SRAM gates' clock pins a latency of -35 ps for the tree builder to build as skew; the builder left them ideal instead (a latency on a gate's pin hides the tree behind it from the timer), so the gates are moved by hand after the tree.
Layout 6 put a ``BUFx2`` on each tile's clock pin and an RVT root buffer: the tiles came out 29 ps late at SS, since a buffer there costs 30 to 50 ps at SS with the wire before the pin.
Layout 9 shortened the tile's clock tree paths by 12.8 ps in the views that the top's layout reads, for the tree builder to aim the tiles' pins later: the tiles balance the whole tree, so the tree came out 26 ps shorter at SS with the tiles still 11 ps early, and hold failed by 10.5 ps at FF.
Layout 10 was stopped before it was timed.

Tile output budget
------------------

Raising the tile's minimum output budget of ``texel_*`` from -30 to -40 ps, within the tile's own 19.8 ps of hold slack there, was tried once on both grades' tiles: the 1.06 GHz tile, laid out again, failed its abstract's pin keep-out check (``scan_out[0]`` wire inside ``lane_word[76]``'s keep-out on M5), and the change was taken back.
