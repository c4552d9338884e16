Metal fill, density and the kit's extra rules (release 1.2)
===========================================================

Release 1.1 (commit e0a1d84) had no metal fill in either level, and no run had checked density or the kit's extra DRC rules. Its top closed setup by +0.045 ns at the slow corner, which fill capacitance could take away. This record covers the fill of both levels, the runs that put it through the flow and the sign-off, and the other changes of release 1.2: antenna values in the views, balanced scan chains, the clock-gate checks of the benches and the repair round's repeatability.

How the fill is made and seen
-----------------------------

``flow/fill.py`` computes the fill from the stream of a routed layout, and the eco stage of each level calls it in the extraction session of every round (Glenwood-CORR plan, Metal fill). OpenRCX reads no fill shapes: on the tile of run tile_signoff7, 62,783 shapes placed by ``density_fill`` left the extracted SPEF byte-identical. The same shapes as special wires of ``VSS`` raised the total net capacitance by 5.4%, so the extraction session adds each fill rectangle as a grounded ``VSS`` wire before ``extract_parasitics``. The last round's fill goes into the final database as fill, and from the DEF into the GDS on datatype 22. The top's Activ fill goes into the stream alone.

The flow's first fill, with the platform's fill rules through ``density_fill``, reached only 25.9% of Metal2 and 30.4% of Metal3 in the tile, where the kit asks 35%: its fixed lattice finds few places among the tile's short Metal2 wires and via pads, and a second pass over a shifted lattice added 1.1%. The lattice-cell fill of ``flow/fill.py`` takes the free area itself, which reaches every layer's minimum.

Tile: channels for the top's grid
---------------------------------

The density rules hold for each level's GDS on its own, so the tile must carry 25% of TopMetal1 and TopMetal2, which the top uses for its supply over the tiles. Three layouts were tried on the tile of run tile_fill1 and on the top's grid stage:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - layout
     - result
   * - TopMetal1 and TopMetal2 channels at the top's pitch, 3.0 um clear of each strap in the abstract
     - The top's grid stopped (PDN-0006): the TopMetal2 fill covered the tile's Metal5 supply pins wholly. The grid also cuts a strap within two spacings (2 x 1.64 um) of an obstruction, so 3.0 um was too little.
   * - TopMetal2 channels kept, and bands clear over the Metal5 pins
     - Over each 50.4 um of height only 13.2 and 7.1 um of TopMetal2 were left to fill, about 23% against the kit's 25%.
   * - TopMetal1 channels only (pitch 24.06 um, 3.5 um clear in the abstract, 4 um for the fill), TopMetal2 filled but for the bands over the Metal5 pins, the top's TopMetal2 rows stopped at the tiles
     - The grid builds, with each tile's pins 58.9% under its TopMetal1 obstruction (PDN-0007, a warning), and the tile fills 31.56% of TopMetal1 and 38.39% of TopMetal2. The supply pins' short end pieces at the tile edges lay wholly under the obstruction, and the abstract now keeps only the straps, which hold them.

The third layout is the released one. The top's grid takes the offset of its TopMetal1 columns from the tiles' placement and stops if two tiles disagree.

Fill and timing, tile
---------------------

On the same routed tile (the route of tile_signoff7, which the flow repeats byte for byte), the eco's first extraction without fill (run tile_signoff7) and with it (run tile_fill1):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (eco round 0, flow parasitics)
     - without fill
     - with fill
     - change
   * - setup, slow corner
     - +0.366 ns
     - +0.062 ns
     - -0.304 ns
   * - setup, fast corner
     - +2.795 ns
     - +2.726 ns
     - -0.069 ns
   * - hold, fast corner
     - -0.051 ns
     - -0.013 ns
     - +0.038 ns
   * - register clock arrival after the pin, slow corner, 0.2 ns edge (view table)
     - 2.250 to 2.620 ns
     - 2.346 to 2.695 ns
     - +0.096 and +0.075 ns

Total net capacitance rose by 13% (116.9 to 132.3 pF, nominal). The eco's one repair round ended at +0.047 ns of setup (slow) and +0.031 ns of hold (fast) on the parasitics with fill. The sign-off's extraction, which reads no fill, gives +0.363 ns and +0.0005 ns on the same layout (run tile_signoff8).

DRC of the tile
---------------

The first DRC with density and the extra rules on (``signoff run --only drc``, run tile_drc1, on the tile of run tile_fill1) found only fill faults, and every density rule met:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - rule
     - markers
     - cause and fix
   * - M2Fil.a1, M3Fil.a1, M4Fil.a1
     - 274, 204, 4
     - Two pieces of one lattice cell joined at a corner, or a piece with a neck narrower than 1 um. ``flow/fill.py`` now drops every piece with a width or space fault of the kit's fill rules, in up to three passes.
   * - M2Fil.b, M3Fil.b, M4Fil.b
     - 135, 81, 2
     - A narrow neck of the free area, which the opening removes, left two pieces of one cell closer than 0.42 um. Fixed as above.

With the fix, a check of the fill's own width and space found no fault, and the sign-off of the tile passed drc with the main deck, the extra rules and density, in 572 s on run tile_signoff_fill1 and in 596 s on run tile_signoff8, the recorded one. Density on run tile_signoff8:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - tile
     - top
     - kit's minimum
     - kit's maximum
   * - Activ
     - 35.08%
     - 38.59%
     - 35%
     - 55%
   * - GatPoly
     - 22.50%
     - 20.36%
     - 15%
     -
   * - Metal1
     - 45.54%
     - 46.07%
     - 35%
     - 60%
   * - Metal2
     - 37.16%
     - 38.98%
     - 35%
     - 60%
   * - Metal3
     - 41.26%
     - 42.56%
     - 35%
     - 60%
   * - Metal4
     - 39.18%
     - 39.11%
     - 35%
     - 60%
   * - Metal5
     - 42.75%
     - 42.17%
     - 35%
     - 60%
   * - TopMetal1
     - 31.56%
     - 46.56%
     - 25%
     - 70%
   * - TopMetal2
     - 38.39%
     - 40.16%
     - 25%
     - 70%

The tile's Activ lies 0.08 points over its minimum. Its rows are full of filler cells, whose n-wells leave no room for Activ fill, so the figure is that of the cells alone. The top's figures are those of its recorded sign-off, run top_signoff11.

Top
---

Run top_fill1 is ``make THREADS=8 top-final handoff`` with the scripts of commit 0fdcd53 and the tile of run tile_fill1. The new tile views, the new grid and the scan stitching rebuilt the top from synthesis. The eco judged every round on parasitics with fill:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - round
     - flow parasitics with fill
     - edits
   * - 0
     - setup -0.424 ns slow, hold -0.020 ns fast, flat skew 1.096 ns, 5 slew and 26 capacitance pins over
     - clock and electrical edits, 436 nets, then every net routed again (714 s)
   * - 1
     - setup -0.623 ns, hold -0.064 ns, skew 0.606 ns, no pin over
     - skew trim, 1,364 nets, every net routed again (767 s)
   * - 2
     - setup -0.455 ns, hold -0.025 ns, skew 0.458 ns
     - take-back (0 buffers), setup and hold repaired by sizing and hold buffers, 130 nets (187 s)
   * - 3
     - setup +0.026 ns slow, hold +0.049 ns fast, skew 0.458 ns
     - clean

The worst paths of round 1 were the reset synchronizer's fan-out into the feeders' level-count clock gates (-0.62 ns at the gate's enable), behind an ``inv_1`` at a fan-out of 8 and 1.2 ns of slew, which the repair round's sizing mended.

The first sign-off of this layout (run top_signoff_fill1) passed drc with density and the extra rules in 1,242 s, lvs and every timing check, and failed four checks:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - check
     - finding
     - cause and fix
   * - structure
     - 8 nets with drivers that can fight: ``scan_out[0]`` to ``[7]``
     - The placement stage moves each tile chain's scan output to the last top flop of the chain, and the net out of the last tile kept the output's name, which the netlist reads as a second driver. The finish stage renames those nets ``scan_tile_out_0`` to ``_7``.
   * - clocks
     - 157.47 ps at the typical corner (limit 150 ps) on 6 register clock pins of lane 3's read data
     - One eco trim buffer (``sg13g2_buf_4``) drove them. The finish stage sizes up every clock driver whose registers see more than 140 ps at the typical corner on the flow's parasitics, one driver here (to ``sg13g2_buf_8``).
   * - antenna
     - ``lsb_y[0]`` at ``u_tile_lsb2/bc_y[0]``: ratio 388 against 200 on Metal3
     - The eco's antenna passes had left this net: its diodes stand in the strip, 166 um from the tile pin, and the route joined them to the pin's long Metal3 wire only through Metal4. The finish stage removes the wires of every violating net, routes them again and repairs them, which cleared it with diodes.
   * - record
     - setup +0.201 ns against the recorded +0.045 ns
     - The figures of the new layout, recorded by run top_signoff11.

The finish stage (``flow/corr_top/finish.tcl``, commits e4d11cc and 8493aa1) runs after the eco on its database. Its first run (top_finish1) made the renames, the clock driver and the reroute of 3 nets with one detailed route (0 markers after 4 iterations). The project's scan check on that layout then found two more faults:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - check
     - finding
     - cause and fix
   * - scan-top
     - chains 0 and 6 end on ``u_cfg_xfer.cfg_c[3]`` and ``cfg_c[33]``, first stages of qualified data from the fabric domain
     - The placement stage keeps only synchronizer first stages off a chain's end, and the stretches of the shared chains end among the configuration registers at the east end. The finish stage moves the chain's latest other flop to the end (``u_timer.int_steps[1]`` and ``g_lane[5].u_sram.bist_a_data[31]``), keeping each hold buffer of the chain at its place between two positions; 7 scan nets are rerouted with the others.
   * - scan-top
     - chains 0 to 7 "pass" their three tiles and are not the three tiles alone
     - The trace held each tile chain to its three tiles and nothing else, which no longer holds with the top's flops after them. It now holds the three tiles first.

In its second run (top_finish2, commit 8493aa1) the detailed route of 10 nets stopped once at a pin without access point (DRT-1231); the eco's retry, now shared by both stages, removed that net's wires and routed again, with 0 markers after 6 iterations. A sign-off of that layout (run top_signoff_fill2, stopped after its timing checks) then missed hold at the fast corner by 0.001 ns on one new chain link, ``g_lane[5].u_sram.bist_a_data[29]`` to ``u_cfg_xfer.cfg_c[33]``, which the move had joined without a hold buffer (+0.005 ns on the flow's parasitics with fill). The finish stage now extracts its routed layout with the fill and repairs hold at the fast corner with the flow's margin of 0.05 ns before the fill and extraction of the final database. Its third run (top_finish3, commit 871e4fb) added 3 hold buffers and rerouted 6 nets with 0 markers; this is the final database.

Repeatability of the eco's repair round
---------------------------------------

Runs clean_make2 and top_rebuild8 had agreed byte for byte up to the repair round's detailed route. A replay harness ran the take-back and repair rounds of the released top from its saved round databases at 4 threads (scratch runs, not make runs):

- The repair round alone, in a fresh session, repeated byte for byte in every run (fresh_a, fresh_b and two with the fix below).
- The take-back and repair rounds in one session, as the eco runs them, gave a different router input in 2 of 8 runs (chain_a against chain_b, c and d). The placements, masters, connections and the repair log were the same every time (1 cell resized, 4 pin swaps, 91 hold buffers, 213 nets rerouted), but five nets had lost their wires in one run and kept them in the other, and one net had other guides.
- Counting the nets without wires after each step put the split inside ``repair_timing -hold``. On a routed design the incremental global router follows each of repair_timing's edits, and a net whose global route it redoes loses its detailed wires. The source of the global router keeps these nets in a set ordered by memory address, which is the likely mechanism; the installed build was not read.
- The detailed router repeated byte for byte on equal input (chain_b, chain_c and chain_d). The README's earlier reading that the router's thread scheduling was the cause is withdrawn.

One ordering by object handles was found in the eco itself: the retry after a pin without access point (DRT-1231) removed wires in the order of the nets' handles. It is now by name (commit e4d11cc). No kept log shows that retry, so it does not explain the difference. The cause lies in the tool: a repair_timing run on a layout that the same session has already routed does not repeat.

Repair steps in sessions of their own (run top_fill2)
-----------------------------------------------------

Since the repair alone repeated in a fresh session, the eco now hands each repair to a new openroad session, which starts that round again from the database and extraction that the session before wrote at the round's start (commits 47f6a72 and f6c791d; ``ECO_RESUME`` in ``flow/corr_top/eco.tcl``). The hand-off comes just before the repair, so that it also covers a take-back round that gives back nothing and repairs in the same round, as round 2 of top_fill1 did. The finish stage likewise runs its hold repair in ``flow/corr_top/finish_hold.tcl``, a session of its own on the routed and extracted layout of its first part (``flow/corr_top/finish.tcl``), with the set-up that both share in ``flow/corr_top/finish_session.tcl``. The new session reads the constraints on its own round's parasitics, so the port budgets take their reference pins from that layout, as the sign-off does from the final one.

A first trial of the split finish stage on the eco database of release 1.2, at 4 threads in a scratch folder, ran through: the same renames, chain-end moves and clock driver, 0 antenna nets left, 3 hold buffers and 6 nets rerouted in the second session.

Run top_fill2 is ``make top-final handoff`` at commit f6c791d in the project's build, where every stage up to the route was unchanged from top_fill1 and was not run again:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - round
     - flow parasitics with fill
     - edits
   * - 0, 1
     - as in top_fill1, to the last digit
     - as in top_fill1 (96 and 693 trim buffers)
   * - 2
     - setup -0.455 ns slow, hold -0.025 ns fast, skew 0.458 ns; read again in the new session: the same but hold +0.042 ns slow (+0.043) and setup +3.213 ns fast (+3.219), from the budgets' new reference pins
     - take-back (0 buffers); the repair in a session of its own: 14 cells sized up, 3 pin swaps, 40 hold buffers, 130 nets rerouted (246 s)
   * - 3
     - setup +0.092 ns slow, hold +0.046 ns fast, skew 0.506 ns
     - clean

The finish stage then made the same renames and chain-end moves as in top_fill1, sized up the same clock driver, rerouted 9 nets with 0 antenna nets left, and in its second session added 3 hold buffers and rerouted 6 nets.

Run clean_make5, a ``make signoff`` from a clean checkout of commit f6c791d (section Clean checkout below), built the same top in a second make run: its ``7_eco`` and ``final`` databases, DEF files and netlists equal those of top_fill2 byte for byte, and its SPEF and GDS files differ only in their date records. The tile's final database equals that of tile_fill1, as in clean_make3. This is the repeatability that review finding 28 asked for, shown on two runs of the eco; the tool's own variation inside one session is avoided, not removed.

On this layout (own checks at f6c791d, ``make own-checks``): flat timing with fill +0.091 ns setup slow and +0.021 ns hold fast (top_fill1: +0.026 and +0.021 ns), skew 0.505 ns slow and 0.287 ns fast over 25,331 sinks (0.459 and 0.285 ns), utilization 50.59% (451,194 um2), idle power 5.66% and partial 31.27% of 387.9 mW, the scan shift of all fourteen chains, TopMetal2 and both hand-off checks pass. The sign-off (run top_signoff12, ``--record``) passed all 30 checks: setup +0.212 ns slow, +2.830 ns typical, +3.222 ns fast; hold +0.191 ns slow, +0.105 ns typical, +0.038 ns fast; recovery +1.650 ns; drc with density and the extra rules 1,138 s with no marker; IR drop 0.43% (5.12 mV); clock slew 129 ps typical; cclk port skew 0.081 ns slow. The skew grew by 0.047 ns in the repair round (0.458 to 0.506 ns on the eco's figures), against 0 ns in top_fill1's; its cause was not traced, and the check's limit is 0.6 ns.

Sign-off command 1.6d
---------------------

The sign-off command's notes on closing gained a trap: a partition's timing view written with several corners loaded takes the slow corner's clock-to-output into the fast view, which hides hold misses at the top. The tile's views are written one corner a session (``flow/views.tcl``, one make target a corner, each session loading only its corner's Liberty), and so are the top's hand-off views (``flow/corr_top/handoff.tcl``). On the views of tile_fill1, the first clock-to-output arc of the tile is 1.256 ns fast, 1.975 ns typical and 3.269 ns slow at the smallest load. Runs of signoff 1.6d on the layouts of release 1.2 before this rebuild (tile_check16 and top_check16, ``--only lock,logic,layout,timing,levels,goals``) passed every check that they ran but the top's goals, which need the bench that ``--only`` left out, with figures equal to those of tile_signoff8 and top_signoff11.

The two 'tool:' rows of ``signoff/pending`` were tried again with signoff 1.6d. Its extraction of each level gave SPEF files equal byte for byte, but for the date line, to those of the release runs, with the fill in the final databases, so it still reads no fill. Its notes on decks still say that a release of over 10,000 cells leaves the extra rules out, and run top_release6 noted it. Both rows stay.

Clean checkout (run clean_make5)
--------------------------------

``make signoff``, as the README's Use table gives it, ran from a clean clone of commit f6c791d in a folder beside the project's, where the sign-off's lock check applies, from 14:59:54 to 17:40:47: 2 h 40 min 53 s of wall time, at most 5.4 GB resident in one process, exit status 0. It ran beside other runs of this project for most of that time: the eco and finish stage of top_fill2 (8 threads) until about 16:17, then the sign-off runs top_signoff12 and top_release6 (6 jobs each) and the own checks of top_fill2 until about 17:03. At 16:45:38, while the top's eco ran, the clone was moved on to commit 7e4c3f4, which changes only ``runs/signoff.csv``, the record that run top_signoff12 had just written; no stage of the flow reads it, and the top's sign-off, which compares it, began after the move.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - time
     - result
   * - tile: synthesis to the final database and views
     - 26 min
     - final database equal to that of tile_fill1 byte for byte
   * - ``signoff run signoff/corr_tile.toml``
     - 11 min
     - SIGNOFF PASS, 29 checks, record 14 of 14; drc with density and the extra rules 627 s
   * - top: synthesis to the route
     - 25 min
     - ``6_route.odb`` equal to that of top_fill1
   * - top: eco
     - 48 min
     - ``7_eco`` database, DEF and netlist equal to those of top_fill2
   * - top: finish stage, stream and hand-off views
     - 11 min
     - ``final`` database, DEF and netlist equal to those of top_fill2; SPEF and GDS equal but for their date records
   * - ``signoff run signoff/corr_top.toml``
     - 30 min
     - SIGNOFF PASS, 31 checks, record 16 of 16; drc with density and the extra rules 1,161 s
   * - own checks
     - 11 min
     - every check passes, with the figures of top_fill2

Release 1.1's ``make signoff`` had taken 3 h 02 min on an idle machine. This run was 21 minutes shorter although its sign-off runs density and the extra rules and its top has a finish stage; its stage times were not compared with release 1.1's, and it was not run again on an idle machine. Of the sign-off's drc, the density table took 556 s of the top's 1,138 s in run top_signoff12, run beside the deck's other parts (runs/excerpts/corr_top_decks.txt).

What was not run
----------------

- The floating-fill capacitance was not extracted. Grounded fill overstates it, so the flow's timing is on the pessimistic side.
- The growth of the compute skew in the repair round of top_fill2 (0.458 to 0.506 ns on the eco's figures) was not traced to its nets.
- The variation of a repair_timing run inside a session that has already routed is the tool's and is avoided by the new sessions, not removed; the installed OpenROAD build was not read.
- ``make signoff`` of release 1.2 was not run on an idle machine.
