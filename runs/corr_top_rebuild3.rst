corr_top rebuilt floorplan, third route and its eco
====================================================

Run top_rebuild3 builds the top from synthesis at commit dc36961 at 8 threads, on the floorplan of run top_rebuild. Run top_rebuild4 takes its routed database and runs the eco stage of commit 7e25da3 (with the net names of the commit after it) again. Both runs follow from the causes that run top_rebuild2 left open (run record corr_top_rebuild2):

- Skew. Flat timing clocked the tiles' registers 0.23 ns later than the eco reckoned, because the eco took the tile's insertion from its views, which give one figure for a sharp edge and without the late derate. The tile flow now writes a table of the earliest and latest register clock arrival after the ``clk`` pin, over the pin's transition, with the derate (``corr_tile_<corner>.insertion``, made by the view sessions), and the tree stage and the eco count each tile by that table at the edge that the top gives the pin. On the final database of run top_rebuild2 the eco's reckoning then gave 0.798 ns, where check-skew gave 0.799 ns; with the views it gave 0.532 ns. The eco also counts all four clock pins of each SRAM: its BIST clock pins have no timing check, so they are no register clock pins to the timer, and one of them was the earliest sink of the domain.
- Slew and capacitance. The route stage repairs on global-route parasitics, and the detailed route lengthened 21 SRAM read-data nets past the SRAM's limit of 64 fF. The eco's edit rounds now put a buffer (``sg13g2_buf_4``) at each SRAM output that breaks the limit, or in run top_rebuild4 comes within 20% of it, and at each gate without a larger size, and give other drivers the next size; the repair round resizes.
- Setup. The detailed route and extraction took 0.57 ns from the slow corner's slack in run top_rebuild2, so the route stage repairs setup with 0.3 ns of margin; in run top_rebuild4 the eco's repair round sizes with 0.1 ns of margin.
- The tile's views no longer count their SDC port loads twice. The tile, made again by make from the committed scripts at 8 threads, came out with the same figures (tile_signoff7, SIGNOFF PASS).

Placement and routing of run top_rebuild3
-----------------------------------------

The floorplan check after placement passes: 72 nets cross the north SRAM row and 73 the south row (672 tracks beside each), the cells fill 42.41% of the free area before the tree and repairs. After the tree stage the flat skew reckoned on placement estimates was 0.485 ns at the slow corner. Global routing took 45 s with no overflow. After the route stage's repairs the slack on global-route parasitics was +0.22 ns for setup and +0.01 ns for hold. The detailed route took 661 s and ended with no marker; one round of antenna repair and rerouting followed.

Eco of run top_rebuild3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - round
     - figures on the extraction at its start (slow corner, skew as flat timing counts it)
     - edits
   * - 0
     - setup +0.037 ns, fast hold +0.007 ns, skew 0.969 ns, slew 8, capacitance 23
     - 2 fanout and 1 spread splits, 101 buffers resized, 1 trim buffer, 22 outputs buffered, 3 drivers resized
   * - 1
     - setup +0.035 ns, fast hold -0.027 ns, skew 0.473 ns, slew 1, capacitance 6
     - 23 trim buffers, 7 outputs buffered
   * - 2
     - setup -0.032 ns, fast hold -0.045 ns, skew 0.455 ns, slew 0, capacitance 0
     - setup by sizing (reached +0.041 ns), 98 hold buffers
   * - end
     - setup -0.024 ns, slow hold +0.133 ns, fast hold +0.034 ns, skew 0.458 ns, slew 0, capacitance 1
     -

A sign-off of this database (not recorded) agreed with the eco: setup -0.024 ns at one endpoint (a level-count increment of the LSB feeder), and one SRAM read-data pin at 65.79 fF against 64 fF, which had been under the limit when the last edit round ran. Hold, drc (1,028 s), lvs, routing, antennas, grid, macros, levels, goals and the function checks passed. The buffers at the SRAM outputs had been given the same name as their nets (insert_buffer numbers both alike), so Yosys refused the netlist, and the checks that read it (rtl, structure, equivalence, crossings, power, IR, gate-level simulation) and the parasitics check failed; the nets are now named apart.

Eco of run top_rebuild4
-----------------------

Run top_rebuild4 runs the eco stage again on the routed database of run top_rebuild3, at 8 threads through make. Its edit rounds also buffer SRAM outputs whose nets lie within 20% of the limit, and its repair round sizes for setup with 0.1 ns of margin.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - round
     - figures on the extraction at its start
     - edits
   * - 0
     - as in run top_rebuild3
     - as in run top_rebuild3, but 42 outputs buffered (20 of them within the margin)
   * - 1
     - setup +0.047 ns, fast hold -0.052 ns, skew 0.556 ns, slew 1, capacitance 1
     - 231 trim buffers, 6 outputs buffered, 1 driver resized
   * - 2
     - setup +0.083 ns, fast hold 0.000 ns, skew 0.462 ns, slew 0, capacitance 0
     - setup by sizing (reached +0.119 ns), 47 hold buffers
   * - end
     - setup -0.045 ns, slow hold +0.123 ns, fast hold +0.024 ns, skew 0.478 ns, slew 0, capacitance 0
     -

The three reroutes took 527, 569 and 693 s, each ended with no marker, and no antenna net was left.

Sign-off of run top_rebuild4
----------------------------

Sign-off ran in two parts at commit b6cf296 (``--only`` everything but drc and lvs, with ``--record``; then drc and lvs). Every check passed but slack, which stays open in signoff/pending: setup misses by 0.045 ns at the slow corner on one endpoint, the write-data adder of lane 3's engine (``read_data[1]`` to ``mem_wr_data[27]``), which the repair round had sized to +0.119 ns before its hold buffers and the reroute of every net, clock nets included. Electrical passes at every corner. Hold: +0.123 ns slow, +0.080 ns typical, +0.024 ns fast. drc passed in 1,404 s with the tiles and SRAMs as black boxes, and lvs in 327 s. The compute tree's clock slew is 144.1 ps at the typical corner, and the cclk port skew 0.149 ns at the slow corner. Excerpts are in runs/excerpts/corr_top_signoff.txt.

Own checks of run top_rebuild4
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - check
     - result
     - figure
   * - skew
     - PASS
     - 0.478 ns slow (3.988 to 4.466 ns, both ends top registers), 0.279 ns fast, over 25,331 sinks
   * - flat timing
     - FAIL
     - setup -0.045 ns slow func, the endpoint of the slack miss; hold +0.081 ns slow, +0.021 ns fast; shift met
   * - utilization
     - PASS
     - top 49.65% of 891,803 um2 free (442,750 um2 of cells), tile 57.88%, channels 39.84 um
   * - TopMetal2 spacing
     - PASS
     - no TopMetal2 line over 5 um wide
   * - power
     - PASS
     - idle 5.66% (21.7 mW) and partial 31.19% (119.4 mW) of 382.7 mW
   * - scan shift
     - PASS
     - the tile's 4 chains and the top's 10 chains on the final netlists

Against run top_rebuild2
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_rebuild2
     - top_rebuild4
   * - setup, slow
     - -0.141 ns, 3 endpoints
     - -0.045 ns, 1 endpoint
   * - hold, fast
     - +0.043 ns
     - +0.024 ns
   * - slew and capacitance, slow
     - 2 and 22 pins
     - none
   * - flat skew, slow
     - 0.799 ns
     - 0.478 ns
   * - utilization
     - 49.34%
     - 49.65%

What limits setup
-----------------

Each eco round reroutes every net, clock nets included, since a reroute of only the touched nets left hundreds of markers (run record corr_top_eco). The repair round sizes on the extraction before that reroute, and the reroute moved the worst slack by -0.065 ns in run top_rebuild3 and by -0.164 ns in run top_rebuild4. The endpoints that miss are not the same from run to run: a level-count increment of the LSB feeder in run top_rebuild3, the engine's write-data adder in the others, each a chain of 25 to 40 small gates.

Eco of run top_rebuild5 (not taken)
-----------------------------------

Run top_rebuild5 ran the eco stage once more on the same routed database, at 8 threads in a scratch folder, with the repair round sizing for 0.2 ns of margin and its hold repair told to keep that margin (``repair_timing -hold -setup_margin 0.2``). Rounds 0 to 2 repeated those of run top_rebuild4 exactly. The repair round's sizing reached +0.201 ns, its hold repair again put in 47 buffers, and after the reroute of every net the slack was -0.134 ns (slow hold +0.134 ns, fast hold +0.038 ns, skew 0.470 ns, no slew or capacitance miss). A larger margin therefore does not carry through the reroute, whose swing was -0.335 ns here against -0.164 ns in run top_rebuild4, and the change was not kept: the flow's eco stage is that of run top_rebuild4.

Three attempts at the setup miss are thus recorded on this route: a repair round without margin (top_rebuild3, -0.024 ns), with 0.1 ns (top_rebuild4, -0.045 ns) and with 0.2 ns and setup-aware hold buffers (top_rebuild5, -0.134 ns). What limits them is the reroute of every net, clock nets included, after the last repair; a last round that reroutes only the nets that it touched is the next step (run top_rebuild6 below).

Run top_rebuild6: the repair round with only its touched nets rerouted
---------------------------------------------------------------------

Run top_rebuild6 is a scratch trial of that next step, at 8 threads, from the database and extraction at the start of run top_rebuild4's repair round (setup +0.083 ns, fast hold 0.000 ns, skew 0.462 ns). It ran the same repair (sizing with 0.1 ns of margin, reaching +0.119 ns, then hold buffers), legalized the new and resized cells, and took the wires off the 104 nets that the repair touched only. The detailed route then took 144 s and ended with no marker, where a reroute of every net takes 530 to 840 s. On its extraction:

.. code-block:: text

   TRIAL start: setup_slow 0.083 hold_slow 0.116 setup_fast 3.183 hold_fast 0.000 skew 0.462 slew 0 capacitance 0
   TRIAL after repair (pre-route parasitics): setup_slow 0.119 hold_slow 0.146 setup_fast 3.183 hold_fast 0.051 ...
   TRIAL 104 nets rerouted
   TRIAL detailed route took 144 s
   TRIAL antennas 3
   TRIAL end: setup_slow 0.091 hold_slow 0.146 setup_fast 3.183 hold_fast 0.046 skew 0.462 slew 0 capacitance 0

The reroute moved setup by -0.028 ns, against -0.164 ns for the full reroute of the same repair. The trial left 3 antenna nets, which it did not repair, and it was not signed off. The eco stage's repair round now reroutes only the nets that it touched; the edit rounds still reroute every net.

Run top_rebuild7: the eco stage with the repair round's touched nets alone rerouted
-----------------------------------------------------------------------------------

Run top_rebuild7 runs the eco stage of commit b634b73 through make at 8 threads on the routed database of run top_rebuild3. Its repair round reroutes only the nets that it touched (104 nets, 184 s, no marker; two antenna nets repaired in one more pass), and the edit rounds are those of run top_rebuild4, which they repeated exactly.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - round
     - figures on the extraction at its start
     - edits
   * - 0 to 2
     - as in run top_rebuild4
     - as in run top_rebuild4; in round 2 the sizing reached +0.119 ns and 47 hold buffers went in
   * - end
     - setup +0.091 ns, slow hold +0.144 ns, fast hold +0.046 ns, skew 0.461 ns, slew 0, capacitance 0
     -

The stage's summary ends with "violations left after 3 rounds" because the skew, 0.461 ns, lies 0.011 ns over the eco's own trim window of 0.45 ns; the limit is 0.6 ns.

Sign-off of run top_rebuild7 ran in two parts (every check but drc and lvs, with ``--record``; then drc and lvs). The first part ended in SIGNOFF PARTIAL with 28 checks passed and none failed or open, slack and electrical among them: setup +0.091 ns slow, +2.822 ns typical, +3.181 ns fast; hold +0.144 ns slow, +0.092 ns typical, +0.046 ns fast; clock slew 143.8 ps typical; cclk port skew 0.138 ns slow. The second part passed drc (1,058 s, tiles and SRAMs as black boxes) and lvs (567 s). So every check of the top's sign-off passed on this layout, but in two runs; no single run has yet given the verdict. The release run was not repeated on it.

Own checks of run top_rebuild7: flat timing PASS (setup +0.091 ns slow func, hold +0.081 ns slow and +0.022 ns fast), skew PASS (0.462 ns slow, 0.267 ns fast), utilization PASS (49.64%, 442,663 of 891,803 um2), TopMetal2 PASS, power PASS (idle 5.66%, partial 31.19% of 382.7 mW), the scan shift PASS on all fourteen chains, hand-off LEF PASS, hand-off Liberty FAIL (0.097 ns on HREADYOUT's early arcs, against 0.05 ns). Excerpts are in runs/excerpts/corr_top_signoff.txt and runs/excerpts/corr_top_own_checks.txt.

