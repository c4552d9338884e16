corr_top floorplan at the utilization target
============================================

The routed top of run top_eco filled 22.99% of its free area against the specification's target of 52%. Its core reached 201.6 um past the tile rows at both ends, because the centre strip between the two SRAM rows made 704 and 626 nets cross them. The specification's limits now hold the die to 6,075,000 um2, so the spine was rebuilt. Each trial below placed the frozen netlist with the flow's placement script (8 threads), counted the nets that cross each SRAM row, and ran a global route of the placement with the route stage's layer adjustments and keep-outs, 50 rounds of congestion repair and ideal clocks. A net crosses a row when it has pins both north and south of it.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - floorplan
     - nets across the rows
     - global route
     - finding
   * - SRAM rows back to back between two engine strips, srams packed west (gaps 7.56 um, east opening 126 um)
     - 525 and 637, then 425 and 312 with the scan chains walked strip by strip
     - 8,266 gcells of overflow, 575 s, -3.56 ns
     - The timer, readout and BIST serve both strips, and the placer spreads them and the chains over both. 214 nets were routed straight over the SRAMs at capacity 0.
   * - the same, with every cell given to a north, south or east region before global placement
     - 528 across the middle
     - 17,911 gcells of overflow
     - The east region spans both strips over SRAMs 2 and 5, whose nets then cross there.
   * - SRAM rows against the tile rows, 7.56 um apart, one engine strip between them
     - 74 and 72
     - 20 gcells of overflow, 51 s, -0.16 ns
     - Only tile spine pins cross. The overflow lies in the 7.56 um space at the mouths of the gaps, where a tile's pins turn down.
   * - the same, 15.12 um apart
     - not counted
     - no overflow, 6 s, +0.02 ns
     - The space carries the pins.

The flow takes the third arrangement with 11.34 um between tile and SRAM rows, which keeps the top's utilization inside its band of 49% to 53% for a routed area between 437,000 and 473,000 um2. From the global route of the back-to-back trial:

.. code-block:: text

   Metal2          173141         59758           34.51%             1 /  3 / 2543
   Metal4          209706         27977           13.34%             1 /  3 / 5559
   Total           895938        319994           35.72%             5 /  8 / 8266

and from the trial with 15.12 um:

.. code-block:: text

   Total           919215        218579           23.78%             0 /  0 /  0
   global route took 6 s

Floorplan
---------

The die is 2,310.24 x 2,609.46 um (6,028,479 um2), with the core as wide as the two tile rows. The SRAMs are centred on their tiles, the north row in R0 and the south row in MX, each with its pins towards the engine strip of 317.52 um. The keep-outs cover the tile channels, the SRAM gaps and row ends, and the spaces between tile and SRAM rows. The placement check of the flow counts the nets across each row and holds them to half of the 672 tracks on Metal2 and Metal4 that the gaps and row ends offer. The scan chains of the top walk west along the north half of the strip and back east along the south half, and the compute tree has a root for each half at the west end.

A synthesis keep on the engines' counters was tried on the way, on the reading that synthesis had merged the six equal counters across the SRAM rows. The netlist showed one counter for each engine already, and the nets in question were scan stitches and the chains' logic, so the RTL was left as it was.
