corr_top placement
==================

This run took the top from synthesis through detailed placement with the tile flow's placed views of ``corr_tile`` (730.08 x 975.24 um) and the kit's views of the SRAM. The die is 2,310.24 x 2,658.60 um, with strips of 124.74, 139.86 and 124.74 um derived from the cell area (see the strip heights record). Placement was timing driven at the slow corner with ideal clocks, and was followed by the scan stitching of the top's two chains, port buffering, fanout repair, setup repair and legalization.

The design meets setup in both modes apart from the level counters of the feeders, which miss by up to 11 ps. A counter's 28-bit increment is a chain of about 27 gates that ABC builds with its area script, 6.45 ns of the 7.5 ns period in the worst path of the run before:

::

   0.465    0.465 ^ u_feeder_lsb.level_count[84]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   ...
            6.915   data arrival time
  -0.374    6.901   library setup time
           -0.014   slack (VIOLATED)

The engines' 32-bit add (+0.07 ns in the runs before) and the other level counters are within 0.1 ns of the period, so a carry-lookahead increment, or a counter split into two halves with a registered carry, is the next change for these paths. The fabric clock's worst path runs from ``HADDR`` into the FIFO read register with 0.87 ns to spare. Hold was not repaired. Its worst figure, -0.666 ns, is the SRAM write data from the engines' write registers, and it is left to the hold buffering after the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - std cells, synthesis
     - 14,244 (13,236 without buffers), 285,836 um2 before scan
   * - std cells, placed
     - 18,196: 9,174 logic, 4,012 scan flops, 48 clock gates, 1,144 ties, 3,818 buffers
   * - placed cell area
     - 376,972 um2 on 824,195 um2 free, 45.74%
   * - func setup WNS, TNS
     - -0.011 ns, -0.011 ns (cclk), +0.871 ns (fclk)
   * - shift setup WNS
     - +4.600 ns (crossings), +20.9 ns and more on the clocks
   * - hold WNS, before the tree
     - -0.666 ns
   * - scan chains
     - 3,779 flops on cclk (chain 8), 233 on fclk (chain 9)
   * - run time, 4 threads
     - synthesis 9 s, floorplan 3 s, grid 3 s, placement 85 s, reports, checks and picture 20 s

The check script passed every item after placement, the floorplan check before the grid, and the reports of both modes found no unconstrained endpoint. An IR estimate at the typical corner, with the top's own cells at an activity of 0.1, 30 mW assumed for each tile and the supply fed over the TopMetal2 straps, gave a worst drop of 3.1 mV on VDD and 3.6 mV on VSS (0.26% and 0.30%). The tile power is an assumption, and the estimate is not a sign-off figure.

The early run of the sign-off command on this database passed lock, constrained and exceptions, and failed sdc only where its configuration has no port entries for the BIST, scan and interrupt ports, for the shift mode and for drivers and loads. Routing, parasitics, the clock tree and the fast corner were not run.
