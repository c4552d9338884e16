corr_tile outline
=================

The core was first sized for 58% after scan replacement. Placement then adds the fanout trees that the library's fanout limit of 8 forces on the reset, the scan enable and the broadcast copies, and the port buffers. With scan enable buffered these came to about 18,000 um2 (4.7% of the cell area), and the placed tile stood at 60.7%.

The width stays at 730.08 um (1521 sites), so that three tiles and two 40 um channels span 2,270 um over the SRAM row. The height was raised to keep placement at or below 58%. At 253 rows placement came to 57.0% with 1 point of margin, but the RTL then doubled the broadcast copies (3,573 flops) and the margin fell to 0.4 points. At 256 rows the margin is 1.5 points.

.. list-table::
   :header-rows: 1

   * - core
     - die
     - cells after scan replacement
     - placed cell area
     - placed utilization
     - setup WNS
   * - 238 rows, 648,173 um2
     - 730.08 x 907.20 um
     - 375,162 um2 (57.9%)
     - 393,141 um2
     - 60.7%
     - 0.375 ns
   * - 253 rows, 689,024 um2
     - 730.08 x 963.90 um
     - 375,162 um2 (54.4%)
     - 392,972 um2
     - 57.0%
     - 0.056 ns
   * - 256 rows, 697,194 um2
     - 730.08 x 975.24 um
     - 376,310 um2 (54.0%)
     - 394,051 um2
     - 56.5%
     - 0.464 ns

The run at 253 rows lost 0.3 ns on the reset recovery path, since the tree spreads over a taller core, and the reset tree record takes that up. The last row is the run with the 3,573-flop RTL and the setup margin of that record. The tree, hold buffers and routing will add to the utilization after placement, and no later stage was run here.
