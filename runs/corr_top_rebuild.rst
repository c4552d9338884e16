corr_top rebuilt floorplan, first route
=======================================

Run top_rebuild is the frozen netlist on the rebuilt floorplan (run record corr_top_floorplan), through every stage of the flow at 8 threads: placement, the clock trees of the two halves of the engine strip, the route stage and an eco stage of two rounds. Sign-off ran in two parts, every check but drc and lvs, then drc and lvs.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - placement
     - 372,643 um2 of cells, 42.41% of the free area; 72 and 73 nets across the north and south SRAM rows; scan chains of 3,847 and 250 flops
   * - clock trees
     - 24 clock-gate copies, 723 trim buffers; setup +0.28 ns and hold +0.04 ns on placement parasitics
   * - global route
     - no overflow after the extra rounds, 50 s (the old floorplan's took 8 to 22 minutes); setup 0.00 ns and hold +0.02 ns after repair on global-route parasitics
   * - detailed route
     - 13,293 markers after the first pass, none after the fourth iteration (797 s); 43 antenna nets repaired, and the reroute again ended with none
   * - eco round 0
     - on the route's extraction: setup -0.560 ns, fast hold -0.003 ns, skew 0.735 ns on the tile views, slew 12 and capacitance 31 pins; clock repair (2 fanout splits, 1 spread split, 95 trim buffers resized) and 993 trim buffers; full reroute 709 s, no marker
   * - eco round 1
     - on the extraction of round 0: setup -0.380 ns, fast hold -0.046 ns, skew 0.571 ns; setup repaired by sizing and hold repaired; full reroute 752 s, no marker
   * - final
     - setup -0.069 ns, slow hold +0.142 ns, fast hold +0.031 ns, skew 0.569 ns on the views, slew 10 and capacitance 32 pins; 452,183 um2 of cells

The round's setup figures come from a session with the slow and fast corners loaded, and sign-off's single-corner timing agrees with the last one.

Sign-off
--------

Every check passed but slack and electrical (``SIGNOFF PARTIAL``, both open in signoff/pending). drc passed in 1,176 s with the tiles and SRAMs as black boxes, and lvs passed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.069307 ns (at least 0), g_lane[1].u_engine.stage_data[27]$_DFF_PN0_/Q to
        g_lane[1].u_engine.mem_wr_data[30]$_DFF_PN0_/D; 5 of 9603 endpoints miss, by 0.2267 ns in all
   pass hold/func/fast_1p32V_m40C 0.031385 ns (at least 0)
   fail slew/func/slow_1p08V_125C: 10 pins over; worst antenna_tile_129/A 3.019 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 31 pins over; worst place7948/X 479 fF (at most 300), place8184/X 749.5 fF
   pass port_skew/func/slow_1p08V_125C/cclk 0.09138 ns (at most 0.5)
   pass slew/func/typ_1p20V_25C 129.12 ps (at most 150)
   pass drop/VDD 0.056417 % (at most 1.5), 0.677 mV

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
     - top 50.71% of 891,803 um2 free, tile 57.88%, channels 39.84 um
   * - TopMetal2 spacing
     - PASS
     - no TopMetal2 line over 5 um wide
   * - power
     - PASS
     - idle 5.85% (22.5 mW) and partial 31.40% (120.8 mW) of 384.7 mW
   * - scan shift
     - PASS
     - all 4 tile and 10 top chains on the final netlists
   * - flat timing
     - FAIL
     - setup -0.069 ns slow func, hold +0.048 ns
   * - skew
     - FAIL
     - 1.178 ns slow, 0.354 ns fast
   * - hand-off LEF
     - PASS
     - 0 mismatches, 284 signal pins
   * - hand-off Liberty
     - FAIL
     - 0.087 ns on the early arcs of HREADYOUT, every other arc within 1.2 ps

Skew
----

The flat skew at the slow corner runs from 3.812 ns at lane 3's BIST clock pin to 4.990 ns at a register of LSB tile 2. The top's registers lie between 3.992 and 4.237 ns, and the tiles' registers between 4.399 and 4.990 ns. Each tile's clock pin is driven by an sg13g2_buf_2 that the tree stage put in front of it, and the edge at the pin takes 0.55 to 0.77 ns. The tile's view gives its insertion for a sharp edge (2.032 to 2.385 ns at the slow corner), and with that edge the tile's registers are clocked 0.36 ns later than the view says. The eco round balanced the tree on the views, so it saw 0.569 ns where the flat timing sees 1.178 ns. The eco stage now gives every driver of a tile clock pin the strongest clock buffer, and the trim puts that buffer in front of a tile pin too.

Electrical
----------

The worst capacitance misses are placement buffers (sg13g2_buf_1 and buf_2) on nets to the tiles' spine pins, which the detailed route took round the SRAM rows, and the SRAM read-data pins, whose limit is 0.064 pF. The route stage repairs slew and capacitance before its setup and hold repairs, so the buffers of those repairs and the detours of the detailed route were never seen by it. The route stage now repairs slew and capacitance again after the hold repair, with a margin of 20%.

Layer adjustments
-----------------

The route stage keeps the adjustments of the earlier floorplan (Metal2 0.2, Metal3 0.15, Metal4 and Metal5 0.05). Its global route, after the repairs, used 36.2% of Metal2, 48.7% of Metal3, 5.7% of Metal4 and 21.9% of Metal5, with no overflow. Metal3 is the most used layer, since it carries the strip's east-west buses, and its cut of 0.15 is kept small so that those buses find tracks. Metal2 carries the cells' pins and the vertical legs of the tiles' spine pins through the SRAM gaps, where the trial with 7.56 um between tile and SRAM rows overflowed, so it keeps 80%. Metal4 and Metal5 are lightly used and keep 95% for the spine pins that run over the SRAMs and along the space between tile and SRAM rows. The detailed route ended with no marker after its fourth iteration, so no layer needed a larger cut for the router's sake.
