corr_top strip heights
======================

The first floorplan of the top used the plan's estimate of 160 um for the three strips together (52.92, 60.48 and 52.92 um). The synthesized top then held 13,577 standard cells, and after scan replacement and tie repair they took 317,389 um2, 97% of the 0.33 mm2 that those strips leave free of halos. The strips were raised by hand in three steps to 359.10 um, and each step was held by the check script at the floorplan and after placement.

The floorplan check also failed on the first tile channel, which had been set to 40.32 um so that it stayed on the 0.48 um site grid:

::

   check channels: FAIL, widest tile channel 40.32 um, limit 40 um

The channel was set to 39.84 um, which leaves gaps of 67.09 um between the SRAMs.

With fixed strips, two things moved the utilization out of its limit. Placement adds about 11% to the area of the floorplan (3,600 to 3,700 buffers, most of them for the fanout limit of 8 and 264 of them at the ports), and the RTL grew by 400 flops while these runs were made. The second run with the tile's own views ended at 48.31% against an allowed 48.0%:

::

   check utilization: FAIL, 364997 um2 of cells on 755552 um2 free, 48.31%, limit 52.0% less 4.0 points for the tree and hold repair

The floorplan now derives the strips from the cell area it reads after scan replacement. The free area is the placed area (cell area times a growth of 1.12) at a target of 47%, one point under the 52% limit less the 4-point margin kept for the clock tree, the hold buffers at the SRAM inputs and the repair after the tree. It is shared 0.32, 0.36 and 0.32 between the north, centre and south strips, which is how the placer filled them in the fixed-height runs (116.7, 131.1 and 107.2 thousand um2), and each strip gets a halo row at both macro edges.

.. list-table::
   :header-rows: 1

   * - run
     - strips (north, centre, south)
     - placed cell area
     - free area
     - utilization
   * - plan estimate, placeholder tile
     - 52.92, 60.48, 52.92 um
     - 317,389 um2 at the floorplan
     - 326,000 um2
     - 97%, floorplan only
   * - fixed, placeholder tile
     - 113.40, 124.74, 113.40 um
     - 354,955 um2
     - 738,392 um2
     - 48.07%, failed
   * - fixed, tile views
     - 113.40, 132.30, 113.40 um
     - 357,148 um2
     - 755,552 um2
     - 47.27%
   * - fixed, tile views, 196 more flops
     - 113.40, 132.30, 113.40 um
     - 364,997 um2
     - 755,552 um2
     - 48.31%, failed
   * - derived, tile views
     - 124.74, 139.86, 124.74 um
     - 376,972 um2
     - 824,195 um2
     - 45.74%

The growth factor and the 4-point margin are estimates from these runs. No clock tree or hold repair has been run on the top, so the margin is not yet measured.
