Runs
====

Each row is one run of the flow from a clean build folder at the commit named.
Slack is setup slack at SS (0.63 V, 100 C) with 5% OCV, 30 ps uncertainty and ideal clocks, from the flow's own timing reports.
Hold, overflow and DRC count need a clock tree and routing, which these runs did not reach.
Area is the die's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - f6d1394
     - ``tfu_tile``
     - placement and repair
     - +38.1
     - 0
     - not run
     - not run
     - not run
     - 4,930
     - :doc:`trial_placement`
   * - 1
     - f6d1394
     - ``tfu``
     - placement and repair
     - +12.3
     - 0
     - not run
     - not run
     - not run
     - 70,976
     - :doc:`trial_placement`

The trial synthesis that set the lane count is in :doc:`trial_synthesis`.
