corr_top route
==============

The detailed routes of the top on the widened core stalled at a few hundred markers. In the run with routing keep-outs in the tile channels and repair at global route, 634 markers were left after the 4th iteration and 435 after the 7th, and 404 of those 634 lay in one 100 um square at the east end of the south strip (x 2,400 to 2,500 um, y 1,000 to 1,100 um), with most of the rest at the east end of the north strip. Metal2 held 423 of them.

A count of the cells there gave the cause. The 50 um square at x 2,400 um, y 1,050 um held cells of 104% of its area after legalization, 98 of them clock cells and 59 of those trim buffers, which the tree's group trim had stacked on one clock pin. The FIFO's storage stood beside them at about 80%. The east ends of the strips are also where every net between the strips and the east pins, the FIFO and the BIST port turns into the spine end.

Three changes were tried at global route, each judged by the overflow that the router reported after 25 and 50 rounds.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflowing gcells after 25 / 50 rounds
   * - top_padded
     - one site of padding round every cell, two round buffers
     - 78 / 72
   * - combinational read chains
     - read data of BIST and readout passed lane to lane with a decoded select
     - 1,584 / not reached (stopped)
   * - old RTL, buffer padding only
     - two sites of padding round buffers
     - 77 / not reached (stopped)
   * - registered read chains, buffer padding only
     - one-hot pick registers select each lane's data
     - 19 / 12, then 27 / 5 in the router's second round

Padding every cell made the strips fuller and the overflow moved to the strips' east ends and the first SRAM gap. The read chains replace the 6:1 selects at the east end, which drew 384 BIST and 192 readout nets along the strips. With a select decoded from three bits, synthesis folded the chain back into a select tree and the overflow grew twentyfold. With one-hot pick registers the chain stays, and the overflow fell to a few gcells at the strips' east ends, each one track over.

Routed top
----------

The full route of the registered read chains (stage 6_route, 8 threads) needed 137 rounds of global routing and the router's own drop of the double-spacing rule on one register-tree net before the overflow was cleared (852 s). Setup at global-route parasitics was -4.22 ns before repair and -0.414 ns after it, on the tile reset stage to the rst_n pins of two USB tiles, with the BIST read chain next (-0.318 ns). In the earlier route of the same RTL, lost before fill, the feeder's level-count increment was worst (-0.396 ns). The detailed route went from 21,926 markers to 38 in its 12 iterations (1,607 s). 108 nets then broke the antenna rule, the diodes put in for them made the router start again from 8,681 markers, and it ended at 46, 34 of them in one 100 um square at the north-east corner of the SRAM of lane 2 (x 2,470 to 2,490 um, y 1,523 to 1,540 um), where the BIST port's data registers, the SRAM's tie cells and the hold buffers at its inputs stand against the SRAM's edge and the keep-out of the row beside it. 8 nets still broke the antenna rule.

::

   6_route func slow   setup_wns_ns -6.913   hold_wns_ns -1.125
   6_route func fast   setup_wns_ns  2.426   hold_wns_ns -0.627
   6_route shift slow  setup_wns_ns  1.478   hold_wns_ns -1.125

The worst setup path on the extracted route runs from the readout's word tag to a level-count word register through a nand3_1 that drives 0.69 pF with a 9.4 ns slew: a net that the router took far longer than its estimate. The first run of this route stage finished its detailed route at 6 markers and was then lost, because the placement check after fill failed on the padding that fill had filled.

ECO
---

The ECO round on the extracted route first crashed the timer while counting fanout violations (signal 11 in CheckFanouts), and then the incremental global route stopped with a heap underflow (GRT-0183) after dropping the double-spacing rule of two register-tree nets. With the count gone and every clock rule taken off, the round repaired slew, capacitance and setup (47 buffers, 407 cells resized) and hold (730 buffers), to -3.905 ns of setup and +0.050 ns of hold on its own estimate, and rerouted 2,157 nets. The router then stopped at once on pins without access points (DRT-1231), on scan inputs and gate inputs of cells beside the new ones. Destroying the wires of those nets and routing again met new such pins at each of six attempts, and one attempt got through its first pass with 938,284 markers. The round was stopped and the ECO stage now runs no round, so the final database is the routed one with its extracted figures. The setup repair could not buffer the worst nets (makeBufferedNet failed on the drivers of the level-count read) where they cross the SRAM rows.

The picture of the routed top was first drawn blank, and its GDS had the three USB tiles a tile height below the die: the tile's LEF has no ORIGIN, and the DEF reader mirrored each FS tile about its placement point. The stream script now moves such a tile up by its height, and the picture draws the top cell's own shapes.

Sign-off of the routed top
--------------------------

The final database was signed off in parts (excerpts in runs/excerpts/corr_top_signoff.txt and corr_top_own_checks.txt). Passed: design, size, equiv, rtl, placement, grid, parasitics, corners, power, bench (16 runs), coverage, gatesim, mutants (29/30, 18/20), macros, ir (0.096%), exceptions, constrained, sdc, levels, goals and drc, and structure and crossings once the unread bus inputs and the eight crossings were listed. Failed, each in signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -6.913 ns slow (328 endpoints), -0.612 ns typical; hold -1.125 ns slow, -0.821 ns typical, -0.627 ns fast; recovery -0.161 ns
   * - electrical
     - 461 slew and 126 capacitance pins over at the slow corner
   * - clocks
     - cclk port skew 0.518 ns (0.5 ns); clock slew 1,435 ps on 90 pins at the typical corner (150 ps)
   * - routing, lvs
     - 5 shorts to VDD and VSS; 2 of them merge nets in LVS
   * - antenna
     - 8 nets, worst ratio 406 (200)

The project's checks on the same layout: flat timing setup -6.913 ns and hold -1.125 ns, flat compute skew 1.831 ns slow and 1.136 ns fast (0.6 ns), utilization 22.16% of the free area, channels 39.84 um, no TopMetal2 line over 5 um wide, standard-cell power 380.7 mW sustained with idle at 5.22% and partial load at 30.86%, and the scan shift through all fourteen chains on the final netlists.
