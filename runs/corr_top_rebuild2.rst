corr_top rebuilt floorplan, second route
========================================

Run top_rebuild2 starts from the clock-tree database of run top_rebuild (same RTL, floorplan, placement and trees) and runs the route and eco stages of commit c317470 at 8 threads, in a scratch folder whose databases were then taken into the flow's build folder with the stamps that make computes for them. Two causes found in run top_rebuild were fixed at their source:

- The route stage now repairs slew and capacitance once more after its setup and hold repairs, with a margin of 20%. It found 16 slew and 20 capacitance misses there and put in 32 buffers.
- Every driver of a tile clock pin is now ``sg13g2_buf_8``. The edge at the pins fell from 0.55 to 0.77 ns to 0.13 to 0.24 ns at the slow corner.

The eco stage edits the clocks while the skew on the tile views exceeds 0.45 ns and repairs setup and hold in its last round:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - round
     - figures on the extraction at its start
     - edits
   * - 0
     - setup -0.568 ns, fast hold +0.008 ns, skew 0.731 ns, slew 5, capacitance 23
     - 2 fanout and 1 spread splits, 101 buffers resized (the six tile drivers among them), 5 trim buffers; reroute 680 s
   * - 1
     - setup -0.162 ns, fast hold +0.007 ns, skew 0.527 ns, slew 5, capacitance 21
     - 136 trim buffers; reroute 750 s
   * - 2
     - setup -0.240 ns, fast hold -0.001 ns, skew 0.503 ns, slew 0, capacitance 23
     - setup by sizing, hold; reroute 745 s
   * - end
     - setup -0.141 ns, slow hold +0.149 ns, fast hold +0.043 ns, skew 0.532 ns, slew 2, capacitance 23
     -

Every reroute ended with no marker, and no antenna net was left.

Sign-off
--------

Sign-off ran in two parts. Every check passed but slack and electrical, both open in signoff/pending. drc passed in 1,163 s with the tiles and SRAMs as black boxes, and lvs passed. Hold is met at every corner: +0.149 ns slow, +0.095 ns typical and +0.043 ns fast. The clock slew of the compute tree is 145.4 ps at the typical corner (limit 150 ps), and the cclk port skew 0.156 ns.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14068 ns (at least 0), g_lane[1].u_engine.stage_data[27]$_DFF_PN0_/Q to
        g_lane[1].u_engine.mem_wr_data[30]$_DFF_PN0_/D; 3 of 9603 endpoints miss, by 0.2155 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _10118_/B1 2.826 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 22 pins over; worst place8165/X 371.4 fF (at most 300),
        g_lane[3].u_sram.u_macro/A_DOUT[29] 87.75 fF (at most 64)

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - check
     - result
     - figure
   * - utilization
     - PASS
     - top 49.34% of 891,803 um2 free (440,030 um2 of cells), tile 57.88%, channels 39.84 um
   * - TopMetal2 spacing
     - PASS
     - no TopMetal2 line over 5 um wide
   * - power
     - PASS
     - idle 5.68% (21.7 mW) and partial 31.21% (119.4 mW) of 382.6 mW
   * - scan shift
     - PASS
     - all 10 top chains on the final netlists (the tile's 4 chains are unchanged and passed on run top_rebuild)
   * - flat timing
     - FAIL
     - setup -0.141 ns slow func; hold +0.081 ns slow, +0.021 ns fast; shift met
   * - skew
     - FAIL
     - 0.799 ns slow, 0.307 ns fast
   * - hand-off LEF
     - PASS
     - 0 mismatches

Against run top_rebuild
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_rebuild
     - top_rebuild2
   * - setup, slow
     - -0.069 ns, 5 endpoints
     - -0.141 ns, 3 endpoints
   * - hold, fast
     - +0.031 ns
     - +0.043 ns
   * - slew, slow
     - 10 pins
     - 2 pins
   * - capacitance, slow
     - 31 pins
     - 22 pins
   * - flat skew, slow
     - 1.178 ns
     - 0.799 ns
   * - utilization
     - 50.71%
     - 49.34%

Open causes
-----------

The worst setup path is the write-data adder of lane 1's engine, from ``stage_data`` through the 13-bit add and the choice of the upper 19 bits to ``mem_wr_data``. It changes by a few tens of picoseconds with each route, and the eco repairs it by sizing alone.

The skew now runs from 3.796 ns at lane 3's BIST clock pin to 4.595 ns at a register of USB tile 0. The top's registers lie between 3.833 and 4.219 ns, and the tiles' registers between 4.145 and 4.595 ns. From its clock pin each tile clocks its registers 2.26 to 2.63 ns later in flat timing, which counts the slow corner's parasitics and the 5% late derate on the tile's cells and wires, while its view gives 2.03 to 2.39 ns. The eco balances the tiles on the view, so they end 0.23 ns later than it intends.

Most capacitance misses are SRAM read-data pins (limit 0.064 pF, up to 0.088 pF), which the route stage's repair does not buffer. The rest are a placement buffer on a net to the tiles and two pins at 2.83 ns of slew against 2.51 ns.
