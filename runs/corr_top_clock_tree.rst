corr_top clock tree
===================

The compute tree must bring the top's 3,779 registers, the 24 clock pins of the six SRAMs and the registers inside the six tiles within 0.6 ns of each other, measured flat. The tile's registers sit 2.03 to 2.39 ns (slow) and 0.76 to 0.97 ns (fast) behind its clk pin, as its routed views give them in min_clock_tree_path and max_clock_tree_path. The spreads below are of the late arrivals at each corner, the tiles counted as their pin arrival plus that range, as the flat check counts them.

The tree builder puts macros and clock gates on a macro tree and delays a separate register tree by the macros' insertion delay. With the SRAMs on it they were clocked up to 0.5 ns ahead of the registers beside them, so their clock pins are disconnected before the tree and each SRAM gets a buffer of its own, fed from the net above its nearest ungated leaf. The builder's latency balancing does not hold the 48 clock gates against each other or against the register tree, and the first tree spread 3.10 ns at the slow corner:

::

   slow cclk flat skew 3.098 ns late, 2.803 ns early, tile insertion 2.032 to 2.385 ns
   fast cclk flat skew 1.429 ns late, 1.293 ns early, tile insertion 0.761 to 0.969 ns

Two trims follow the tree, both at the slow corner. The group trim delays every tile, every clock gate's registers and the register tree by buffers ahead of their root pin until their mean arrivals meet the latest group's. The tail trim then puts buffers ahead of each leaf, or tile, whose earliest sink lies more than 0.35 ns below the latest sink, without passing that latest sink. The tree's buffers are then held in place. Without that, legalizing the hold buffers moved leaves by up to 0.3 ns, and a second tail pass chasing the new latest sink delayed 791 of 802 leaves.

.. list-table::
   :header-rows: 1

   * - run
     - buffers added by the trims
     - slow spread
     - fast spread
   * - tree alone
     - 0
     - 3.098 ns
     - 1.429 ns
   * - group trim on every ungated leaf (tile views of the placed tile, insertion taken as zero)
     - 1,946
     - 0.567 ns
     - 0.284 ns
   * - group and tail trim, second tail pass after repair
     - 1,541 and 791 more leaves
     - 0.821 ns
     - 0.488 ns
   * - group and tail trim, tree held after the trim
     - 362
     - 0.572 ns
     - 0.377 ns

Setup and hold were repaired after the tree at both corners with scan_en and scan_mode free, in functional mode and then, in a session of its own, in shift mode, with 1,281 and 17 hold buffers, most of them at the SRAM inputs. The stage's reports, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - func, slow
     - +0.053 ns
     - 0
     - +0.051 ns
   * - func, fast
     - +3.009 ns
     - 0
     - +0.050 ns
   * - shift, slow
     - +1.285 ns
     - 0
     - +0.051 ns
   * - shift, fast
     - +4.462 ns
     - 0
     - +0.050 ns

The worst setup path is still a feeder level counter (``u_feeder_usb.level_count[168]`` to ``[195]``), its ripple increment now 53 ps inside the period.

The spread is 28 ps inside the limit at the slow corner. The latest sinks are the SRAM clock pins (up to 5.072 ns) and the earliest the tiles' first registers (4.500 ns), and neither can be moved by adding delay. The figures are from this script's own measure with placement parasitics and the tile's views; the flat check on both netlists with extracted parasitics is not part of this run.
