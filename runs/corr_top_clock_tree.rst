corr_top clock tree
===================

The compute tree must bring the top's 3,779 registers, the 24 clock pins of the six SRAMs and the registers inside the six tiles within 0.6 ns of each other, measured flat. The tile's registers sit 2.03 to 2.39 ns (slow) and 0.76 to 0.97 ns (fast) behind its clk pin, as its routed views give them in min_clock_tree_path and max_clock_tree_path. The spreads below are of the late arrivals at each corner, the tiles counted as their pin arrival plus that range, as the flat check counts them.

The tree builder puts macros and clock gates on a macro tree and delays a separate register tree by the macros' insertion delay. With the SRAMs on it they were clocked up to 0.5 ns ahead of the registers beside them, so their clock pins are disconnected before the tree and each SRAM gets a buffer of its own, fed from the net above its nearest ungated leaf. The builder's latency balancing does not hold the 48 clock gates against each other or against the register tree, and the first tree spread 3.10 ns at the slow corner:

::

   slow cclk flat skew 3.098 ns late, 2.803 ns early, tile insertion 2.032 to 2.385 ns
   fast cclk flat skew 1.429 ns late, 1.293 ns early, tile insertion 0.761 to 0.969 ns

Two trims follow the tree, both at the slow corner. The group trim delays every tile, every clock gate's registers and the register tree by buffers ahead of their root pin until their mean arrivals meet the latest group's. The tail trim then puts one buffer a round ahead of each leaf, or tile, whose earliest sink lies more than 0.35 ns below the latest sink, as long as the leaf's latest sink stays a measured buffer delay under it. A leaf that still went past that reference loses its buffer again: one buffer in front of ``u_feeder_usb.out_valid`` took it from under the reference to 4.907 ns. The tree's buffers are then held in place, because legalizing the hold buffers around them had moved leaves by up to 0.3 ns, and a second tail pass after the repair only adds buffers below the first pass's reference.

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
   * - group and tail trim, second tail pass chasing the latest sink after repair
     - 362 and 791 more leaves
     - 0.821 ns
     - 0.488 ns
   * - group and tail trim, tree held after the trim
     - 362
     - 0.663 ns
     - 0.540 ns
   * - one buffer a round, overshoots taken back, tree held
     - 471
     - 0.461 ns
     - 0.384 ns

::

   slow cclk registers: 3779 pins, late arrival 4.325 to 4.694 ns
   slow cclk srams: 12 pins, late arrival 4.388 to 4.711 ns
   slow cclk tiles: 12 pins, late arrival 4.251 to 4.661 ns
   slow cclk flat skew 0.461 ns late, 0.531 ns early, tile insertion 2.032 to 2.385 ns
   fast cclk flat skew 0.384 ns late, 0.293 ns early, tile insertion 0.761 to 0.969 ns

Setup and hold were repaired after the tree at both corners with scan_en and scan_mode free, in functional mode and then, in a session of its own, in shift mode, with 1,063 and 17 hold buffers, most of them at the SRAM inputs. The stage's reports, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - func, slow
     - +0.029 ns
     - 0
     - +0.053 ns
   * - func, fast
     - +3.060 ns
     - 0
     - +0.050 ns
   * - shift, slow
     - +1.608 ns
     - 0
     - +0.053 ns
   * - shift, fast
     - +4.651 ns
     - 0
     - +0.050 ns

The cells take 436,891 um2 of the 1,704,534 um2 that the macros, halos and keep-outs leave free (25.6%, against 52%). The worst setup path is still a feeder level counter's ripple increment, now within 30 ps of the period.

The figures are from this script's own measure with placement parasitics and the tile's views. A trial with 3 threads in place of the flow's 4 built a different tree, whose latest sink after the first tail round lay 0.23 ns earlier, so the spread holds for this tree only. The flat check on both netlists with extracted parasitics is not part of this run.

Tree after the read chains
--------------------------

With the read chains and two sites of padding round every buffer, the group trim added 259 buffers and the tail trim 11 more. The spread at the slow corner is set by one SRAM clock pin, whose buffer hangs from a net two levels above its nearest leaf:

::

   slow cclk registers: 3785 pins, late arrival 4.197 to 4.545 ns
   slow cclk srams: 12 pins, late arrival 4.240 to 4.819 ns
   slow cclk tiles: 12 pins, late arrival 4.115 to 4.566 ns
   slow cclk flat skew 0.704 ns late, 0.563 ns early, tile insertion 2.032 to 2.385 ns
   fast cclk flat skew 0.394 ns late, 0.284 ns early, tile insertion 0.761 to 0.969 ns

Without the B_CLK pin of lane 1's SRAM (4.819 ns) the slow spread would be 0.451 ns. The tail trim only delays early sinks, so a late SRAM pin stays late; its buffer drives four clock pins spread along the SRAM's edge from one place. This is over the 0.6 ns of the specification in the flow's own count, and the flat check on the final layout gives the figure that counts.
