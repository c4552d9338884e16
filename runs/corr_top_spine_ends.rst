corr_top spine ends
===================

The first global routes of the top never cleared their overflow. With the placed floorplan the router ran 50 extra iterations, turned off the non-default rule of three clock nets and started 50 more, and it was stopped at 48 minutes with vertical overflow left on Metal2 and Metal4. Its first pass put 25,173 units of overflow on the two SRAM rows, almost all of it on Metal4 over the SRAMs, where the vertical capacity is zero:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          134683         39872           29.60%             0 /  3 / 4391
   Metal4          329549         58555           17.77%             0 /  5 / 20569

The SRAMs block Metal1 to Metal4, so every net with pins on both sides of an SRAM row has to pass through one of the two 67 um gaps or one of the spine ends, which were 13.6 um wide. A count of the nets whose pins lie on both sides of a row gave 806 at the north row and 738 at the south row after the clock tree. Those openings held about 400 vertical tracks at the layer adjustments of the flow (Metal2 0.65, Metal4 0.15), so no amount of rerouting could fit the nets.

The crossing nets come from the whole spine: BIST inputs broadcast from the centre strip to all six SRAMs (128 at the north row), the feeder, the timer, the readout engine, the FIFO, the SRAMs' and engines' outputs, 66 clock nets and the AHB ports. An attempt to hold each lane and its feeder in the strip beside its tiles (labels spread from the registers over the logic between them, cells moved into their strips after global placement) doubled the crossings to 1,606 and 1,840 and was dropped.

The core now reaches 201.6 um beyond the tile rows at both ends, four TopMetal1 strap pitches, so the grid keeps its place relative to the tile edges. Each spine end is then 215 um wide. With that alone the router still stalled. Once the vertical layers kept more of their tracks, the overflow that was left lay on the horizontal layers of the centre strip, where the nets run to the gaps and to the east end (28 units in one 100 um square at x 2,400 um). So every layer now keeps most of its tracks in global routing (Metal2 0.2, Metal3 0.15, Metal4 0.05, Metal5 0.05) in place of the usual 0.65, 0.5 and 0.15, and the strips are sized for a placement target of 42% in place of 47%, which makes each 3.78 um taller. Region adjustments over the gaps alone were tried first. Over a row that includes the SRAMs they gave a Metal2 resource of 38 million, and over the openings alone they lowered the capacity, so they are not used.

.. list-table::
   :header-rows: 1

   * - run
     - spine ends
     - Metal2 / Metal4 adjustment
     - nets across the north / south row
     - global route
   * - placed floorplan
     - 13.6 um
     - 0.65 / 0.15
     - 806 / 738
     - overflow after 98 iterations, stopped
   * - wider core
     - 114.4 um
     - 0.65 / 0.15
     - 678 / 434 (placed)
     - overflow after 90 iterations, stopped
   * - wider core
     - 164.8 um
     - 0.4 / 0.15
     - not counted
     - overflow after 56 iterations, stopped
   * - wider core
     - 215.2 um
     - 0.65 / 0.15
     - 682 / 597
     - overflow after 96 iterations, stopped
   * - wider core
     - 215.2 um
     - 0.2 / 0.05
     - 682 / 597
     - overflow 2,323, 262, 213 and 108 after 10, 20, 30 and 40 iterations
   * - wider core, Metal3 0.3 and Metal5 0.1
     - 215.2 um
     - 0.2 / 0.05
     - as placed again
     - overflow 502 and 274 after 25 and 50 iterations, none cleared after 100, stopped
   * - wider core, strips at 42%, Metal3 0.15 and Metal5 0.05
     - 215.2 um
     - 0.2 / 0.05
     - not counted
     - overflow 3 after 25 iterations, none after 30

The wider core raises the die from 2,310.24 to 2,713.44 um in width. The free area grows more than the cells, so the utilization of the free area falls from 45.7% to about 22%, and the tile-row ends hold no cells. The lower adjustments make detailed routing slower in the strips, which is the price of the openings.
