corr_top eco round
==================

The routed top of run top_final2 missed setup by 3.815 ns on the BIST read chain, hold by 0.068 ns at the fast corner, and the flat compute skew by 0.251 ns, with 306 slew, 113 capacitance and 104 clock-slew pins over and one clock buffer at a fanout of 16. The eco stage now runs one round on that routed database (run top_eco, 8 threads). The RTL and the scripts up to the route stage are those of run top_final2.

Round
-----

The round reads the route's extracted parasitics at the slow and fast corners and then, in this order:

1. splits clock nets whose fanout exceeds the kit's limit of 8, and nets of registers alone that spread over more than 600 um, behind new buffers, and gives the small trim buffers that drive several register pins the next size;
2. trims the compute skew: every leaf, or tile clock pin, whose earliest sink lies more than 0.5 ns below the domain's latest sink gets one buffer in front of its sinks, and gives it back if that takes its latest sink past the latest of the domain (up to four passes);
3. repairs setup by sizing and pin swaps alone, and hold with a margin of 0.05 ns;
4. legalizes the new and resized cells with every other cell locked;
5. routes every net again along its guides, then repairs antennas on the routed block and reroutes, up to three times.

A net that the round makes has no parasitics until it is routed (EST-0027), so every repair sees no wire on it. The first two runs of the round also ran repair_design and buffered setup paths. repair_design split fanouts behind sg13g2_buf_1 cells (run top_eco_a) and, with the two smallest buffers kept from it, behind delay cells (run top_eco_b), which then drove up to 0.71 pF across the die: setup came out at -6.126 and -6.503 ns after the route. Setup is now repaired only by sizing, on nets whose extracted parasitics stay valid, and slew and capacitance are left to a later round. The skew trim, too, judges each step on pin loads alone. In the round it added 221 buffers in four passes and took the domain's spread on those estimates from 0.738 ns to 0.500 ns. The clock repair split the fabric root (fanout 16), five spread nets of registers (among them the first-level buffer of strip 0 that drove seven registers across 1.5 mm), and resized 93 trim buffers.

Detailed route
--------------

Three ways of routing the round's changes were tried on the database of run top_final2, in scratch folders:

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - result
   * - every signal net, clock wires kept, full global route
     - 19,995
     - global route ended in congestion (GRT-0116)
   * - the touched nets only, incremental global route
     - 708
     - 778 markers after the eighth iteration, about 2.5 minutes an iteration, stopped
   * - every net, along the guides of an incremental global route
     - 20,970
     - 16 markers after 12 iterations (2,867 s, beside another run)

The third is the stage's method, with 20 iterations in place of the route stage's 12. The DRT-1231 stops of the earlier rounds (pins without access points, on nets that the round had not touched) were traced to repair_antennas: on a block with unrouted nets it draws wires from their global routes and leaves them in the database, and the detailed router keeps them as routing. Antennas are now repaired only once every net is routed.

Tree changes tried first
------------------------

The same clock fixes were first made in the tree stage (run top_strip_split: fanout and spread splits after the tree, and the middle buffer of the tree's list for trims in front of several registers). Its global route ended with 16 gcells of overflow at the mouths of the SRAM gaps and over the east edge of lane 2's SRAM, where the route of run top_final2 on the same floorplan had ended at none. With the overflow allowed, the router's estimate gave -8.468 ns of setup into lane 1's SRAM read address and a flat skew of 1.666 ns, so the run was stopped and the fixes moved into the eco round, on the routed database.

Results
-------

The round (run top_eco, flow at 87cfe31, 8 threads) took 29 minutes: its detailed route ended with no marker in 869 s, the first antenna pass found 47 nets and the second 4, and the third none. Sign-off of the top in two parts, each with its own output folder:

::

   signoff run signoff/corr_top.toml --only (every check but drc, lvs) --record
   OPEN  slack        31 of 36 items passed    setup -2.4602 ns slow, read_lane_pick[1] to u_readout.wr_data[31]; 122 of 9615 endpoints
                                               hold -0.076345 ns fast, read_lane_pick[1] to g_lane[0].u_sram.bist_a_data[31]/SCD; 3 endpoints
   OPEN  electrical   7 of 19 items passed     slew 280 pins, capacitance 111 pins at the slow corner; fanout passes
   FAIL  antenna      1 of 2 items passed      nothing fails under the pending row corr_top:antenna: remove the row
   FAIL  clocks       16 of 17 items passed    nothing fails under the pending row corr_top:clocks: remove the row
   PASS  routing, levels, goals, equiv, rtl, gatesim, mutants (29/30, 16/20), coverage (99.05 / 99.21), ir (0.061%), power
   signoff run signoff/corr_top.toml --only antenna,clocks (after the rows were removed)
   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed    clock slew 132.52 ps at the typical corner; cclk port skew 0.173 ns
   signoff run signoff/corr_top.toml --only drc,lvs
   PASS  lvs          11 of 11 items passed, 767 s
   PASS  drc          3 of 3 items passed, 1495 s (tiles and SRAMs as black boxes, density not checked)

.. list-table::
   :header-rows: 1

   * - figure
     - top_final2 (4084bdb)
     - top_eco (87cfe31)
   * - setup, slow
     - -3.815 ns, 291 endpoints
     - -2.460 ns, 122 endpoints
   * - hold, slow / typical / fast
     - +0.027 / -0.037 / -0.068 ns
     - +0.033 / -0.029 / -0.076 ns
   * - slew / capacitance pins over, slow
     - 306 / 113
     - 280 / 111
   * - fanout over 8
     - 1 (16 on the fabric root)
     - 0
   * - clock slew, typical
     - 305 ps, 104 pins over
     - 132.5 ps, none over
   * - antenna nets
     - 10
     - 0
   * - router markers
     - 0
     - 0
   * - flat skew, slow / fast
     - 0.851 / 0.428 ns
     - 0.666 / 0.309 ns
   * - cclk port skew, slow
     - 0.407 ns
     - 0.173 ns
   * - idle / partial power
     - 6.07 / 31.43% of 384.2 mW
     - 6.21 / 31.52% of 385.2 mW

The worst setup paths now run from the read pick registers to the readout's write data (-2.460 ns) and through the BIST read chain, whose last gates drive long nets to the east edge; sizing alone cannot mend them, and a round that buffers needs parasitics for its new nets. The hold misses (3 endpoints) are on one read pick register's path to the scan input of lane 0's BIST data register. The flat skew is 0.066 ns over its limit: the round's trim reached 0.592 ns on the tile's views, while the flat check reads the tiles' own registers, and the latest sink is now inside a tile that a trim buffer delayed (u_tile_usb2).

Floorplan
---------

The strip heights are now fixed in the settings (120.96, 132.30 and 120.96 um), as planned for the RTL freeze, instead of being computed from the netlist. A floorplan made with the fixed heights from the frozen netlist has the same die, core, rows, macro places and pins as the one of this run. The die outline (2,713.44 x 2,643.48 um) is a die-area goal of the top's sign-off, and the tile's outline (730.08 x 975.24 um) one of the tile's.
