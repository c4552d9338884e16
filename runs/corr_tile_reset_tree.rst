corr_tile reset tree
====================

With eight broadcast copies in the RTL (3,573 flops) and the 253-row core, placement missed setup by 11 ps, again on the recovery of ``rst_n``. The reset tree had nine levels of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` and took 3.96 ns of the 4.275 ns that the input budget leaves inside the tile. ``repair_timing`` at zero margin sized up one buffer and stopped with 8 endpoints still failing.

Two fixes were run on the same grid database. A setup margin of 0.3 ns made ``repair_timing`` size up the two buffers at the root of the tree to ``sg13g2_buf_2``. Gain-based buffering (``repair_design -buffer_gain 4.0``) without timing-driven placement built faster trees everywhere, but added 34,000 um2 of buffers and raised the routing overflow of global placement from 0.05 to 0.72.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - cell area
     - utilization
     - placement overflow
   * - no margin
     - -0.011 ns
     - -0.086 ns
     - 394,812 um2
     - 57.3%
     - 0.052
   * - setup margin 0.3 ns
     - 0.332 ns
     - 0
     - 394,813 um2
     - 57.3%
     - 0.052
   * - gain buffering
     - 1.915 ns
     - 0
     - 428,510 um2
     - 62.2%
     - 0.716

The flow keeps the margin of 0.3 ns, since placed timing reads optimistic against routed timing. On the 256-row core the worst path is still the reset recovery (0.464 ns, and 0.300 ns once the root gates were fixed beside the clock pin), while register paths keep more than 1.5 ns. A tree of stronger buffers for ``rst_n`` alone would give the clock tree stage more room, and was not tried.
