Robustness of release 1.2's top
===============================

Release 1.2's flow was run again on each grade's top with one setting changed, the global placement's target density 0.01 higher (``density_up``) and 0.01 lower (``density_down``), against the grade's own tile and from the same synthesized netlist, through leakage recovery (``make robustness`` of commit 4aa0030 on the databases rebuilt from 5b365e4).
Each grade's layout made with the release's settings at 4 threads came out byte for byte equal to the one made at 8, so the spread comes from the density alone.
Both grades fail the bounds: at 1.06 GHz the top's own leakage at TT moved by +31% and +67%, and at 1.15 GHz ``density_up`` took the SLVT share from 20.7% to 7.7% and the own leakage from 185.67 to 60.84 uW, while ``density_down`` stayed inside.
The release layout of the 1.15 GHz grade is the worst of its three, with 7,359 timing-repair buffers and 6,246 rebuilt cells against 1,033 and 154 in ``density_up`` (``cell_kinds.py``).
The tables are as ``flow/scripts/robustness.py`` wrote them, without the placed DEFs' digests.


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
     - +47.9
     - +40.2
     - +32.7
   * - worst hold, 6_final (ps)
     - +9.7
     - +8.4
     - +0.7
   * - worst setup, 7_recovery (ps)
     - +27.3
     - +27.1
     - +27.2
   * - worst hold, 7_recovery (ps)
     - +9.7
     - +8.4
     - +0.7
   * - own logic cells, 6_final
     - 33,750
     - 37,531
     - 36,587
   * - RVT / LVT / SLVT, 6_final (%)
     - 75.3 / 23.7 / 1.0
     - 71.7 / 26.8 / 1.4
     - 65.6 / 32.2 / 2.2
   * - RVT / LVT / SLVT, 7_recovery (%)
     - 81.7 / 17.3 / 1.0
     - 79.4 / 19.5 / 1.1
     - 74.9 / 23.4 / 1.6
   * - hold cells, 6_final
     - 7,546
     - 8,728
     - 6,740
   * - hold cell area, 6_final (um2)
     - 611.8
     - 707.0
     - 578.5
   * - own leakage at TT, 6_final (uW)
     - 28.88
     - 37.90
     - 48.32
   * - own leakage at TT, 7_recovery (uW)
     - 26.49
     - 34.60
     - 44.26
   * - leakage against the release, 7_recovery
     - -
     - +30.6%
     - +67.1%
   * - verdict
     - release
     - FAIL
     - FAIL

.. list-table:: Robustness of the top's layout, 1.15 GHz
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
     - +29.1
     - +57.5
     - +53.1
   * - worst hold, 6_final (ps)
     - +7.8
     - +9.3
     - +9.7
   * - worst setup, 7_recovery (ps)
     - +30.5
     - +35.1
     - +35.2
   * - worst hold, 7_recovery (ps)
     - +7.8
     - +9.2
     - +9.7
   * - own logic cells, 6_final
     - 39,889
     - 29,733
     - 34,240
   * - RVT / LVT / SLVT, 6_final (%)
     - 60.0 / 19.3 / 20.7
     - 65.3 / 26.9 / 7.7
     - 68.6 / 14.3 / 17.1
   * - RVT / LVT / SLVT, 7_recovery (%)
     - 72.7 / 13.2 / 14.1
     - 75.2 / 19.7 / 5.1
     - 76.8 / 9.3 / 13.9
   * - hold cells, 6_final
     - 8,313
     - 5,705
     - 8,468
   * - hold cell area, 6_final (um2)
     - 700.3
     - 485.6
     - 692.7
   * - own leakage at TT, 6_final (uW)
     - 215.87
     - 70.28
     - 161.50
   * - own leakage at TT, 7_recovery (uW)
     - 185.67
     - 60.84
     - 147.75
   * - leakage against the release, 7_recovery
     - -
     - -67.2%
     - -20.4%
   * - verdict
     - release
     - FAIL
     - PASS
