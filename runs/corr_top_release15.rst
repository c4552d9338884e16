Full rebuild of both levels for power, area and margin (release 1.5)
====================================================================

Release 1.5 rebuilds the tile and the top from release 1.4's function with revision 0x03, to recover standard-cell power and area and to restore the skew and setup margins (plan, Release 1.5). This record covers the power breakdown of release 1.4, the RTL changes and their reasons, the tile's rebuild and the first build of the top. It also covers three functional faults mended in the RTL, the tile's second build and sign-off, the top's later builds with their finish stages, sign-off runs and clean-checkout ``make signoff`` runs, and the top's build of run top_rebuild14, which mends two faults of release 1.5's layout (TopMetal2 fill too near the tile outlines, antenna ratios with the macros' metal counted), with its finish stages top_finish21 to top_finish23. The top of top_finish23 passes the sign-off command and every own check; ``make signoff`` from a clean checkout was not run on it.

Power breakdown of release 1.4
------------------------------

``make power-breakdown`` (``checks/power_breakdown.tcl``) classifies every cell of the six tiles and the top by unit and by group at the typical corner with the sustained run's activity, on release 1.4's final netlists and parasitics (run power_release14, excerpt ``power_breakdown_release14.txt``). Both splits sum to the total of every cell, 388.10 mW; check-power's 388.06 mW is that total added in single precision.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit (mW)
     - registers
     - combinational
     - clock network and gates
     - total
   * - tile lag cells
     - 147.9
     - 133.1
     -
     - 281.0
   * - tile shift chain and dump control
     - 23.6
     - 1.6
     -
     - 25.2
   * - tile clock tree and gates
     -
     -
     - 38.0
     - 38.0
   * - tile delay line, broadcast copies, reset and scan, spares
     - 12.6
     - 2.4
     -
     - 15.0
   * - top feeders, engines, SRAM ports, readout, timer and the rest
     - 11.3
     - 2.2
     -
     - 13.6
   * - top clock tree and gates
     -
     -
     - 15.1
     - 15.1

The lag cells' registers toggle with their data: in the sustained run bit 0 of every sum toggles at every valid product, bits 1 to 3 about every other cycle, and bits 8 to 12 0.04 times a cycle, mostly where a sum crosses zero.

Power measures
--------------

Each measure was measured on its own where a run allowed, with the tile built by release 1.4's tile flow unless stated and release 1.4's top.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 20

   * - run
     - measure
     - sustained (mW)
     - decision
   * - power_release14
     - release 1.4
     - 388.10
     - reference
   * - power_upper_gates
     - the lag cell with gates of its own for sum bits 5 to 12, opened on a carry or borrow out of bit 4 (one gate for XX and YY, one for XY and YX)
     - 389.58
     - not kept: registers -8.3 mW, but clock gates +5.2 mW and combinational +9.1 mW; the locked tile bench also counts exactly 69 clock gates in a tile, and the top's bench 6 x 69
   * - power_parity
     - one flop for bit 0 of each pair of sums (XX with YY, XY with YX), since every product is odd
     - 378.93
     - kept (-9.2 mW, -2.4%)
   * - power_tile_rebuild1
     - the same lag cell with release 1.5's tile flow: a tree of ``sg13g2_buf_2`` with scripted branch balance
     - 375.84
     - kept (tile clock tree 38.0 to 34.8 mW; -12.3 mW, -3.2% in all)

The target of 349.3 mW (10% below release 1.4) is not reached. The lag cells' power follows their data, so a gate that stops the clock of bits that seldom change saves only their clock pins, and the benches fix the number of clock gates. Idle and partial load came to 6.02% and 31.39% of the sustained figure with the rebuilt tile.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - change
     - reason
     - commits
   * - revision 0x03, ``u_bist_active_sync`` as ordinary logic, the release-1.3 define removed
     - change request of release 1.5
     - a458a96
   * - engines: the low add and the runs of ones and zeros above it as Kogge-Stone prefixes with kept joins
     - release 1.4's three worst setup paths, the read register to the write data through 30 cells in lanes 4, 1 and 0; in the engine's own synthesis the cone went from 33 to 17 cells deep
     - a458a96
   * - engines: copies of the dump's first flag and bank beside each engine, kept apart
     - first routed trial of the new RTL (top_trial15a): u_timer.dump_first to the engines' gate enables, +0.043 ns after the route stage; Yosys merged the six copies into one until their process was kept (top_trial15b, +0.042 ns from g_lane[5] to g_lane[3])
     - a458a96, 382f6fe
   * - lag cells: one bit-0 flop for each pair of sums
     - the breakdown above
     - 7762f94

The routed trials used release 1.4's tile and the top's flow of the time, in a scratch clone. After the route stage the worst setup paths of trial top_trial15c were the compute reset into the feeders' count gate (-0.034 ns), the feeders' level counters (+0.132 ns) and ``u_timer.dump_start`` into the engines' port gates (+0.196 ns); the engines' add no longer appears among them.

Tile
----

Release 1.5's tile flow builds the tree from ``sg13g2_buf_2``, sizes up a tree buffer whose registers see more than 0.18 ns at the slow corner, and puts a ``sg13g2_buf_1`` in front of every subtree that ends more than a window before the latest register (plan, Tile clock tree). Leaf buffers of eight pins are placed by location on every net of 400 pins or more before repair_design.

.. list-table::
   :header-rows: 1
   :widths: 26 24 24 26

   * - figure
     - release 1.4 (tile_spares1)
     - window 0.15 ns (tile_try1)
     - window 0.05 ns (tile_rebuild1)
   * - register spread after ``clk``, slow, sharp edge
     - 0.399 ns
     - 0.352 ns
     - 0.235 ns (2.769 to 3.004 ns)
   * - delay buffers of the balance
     -
     - 63
     - 269
   * - setup slow / hold fast, flow's parasitics with fill
     - +0.308 / +0.055 ns
     - +0.060 (reset recovery) / +0.051 ns
     - +0.186 / +0.053 ns
   * - utilization
     - 58.87%
     - 57.57%
     - 57.56%

The sign-off of tile_rebuild1 (run tile_signoff11, ``--record``, excerpt ``corr_tile_signoff_rebuild1.txt``) passed 27 checks, setup +0.436 ns slow and hold +0.036 ns fast, clock slew among them, and failed antenna on one net: ``net1300``, a scan-mode net to the lag gates' SCE pins, at 286 against 200 on Metal3. The route stage had left no violation. The eco's repair round, which reroutes the nets that it touched, made it, and the tile's eco had no antenna pass. ``flow/antenna_passes.tcl`` now holds the route stage's passes, and the eco runs them after each round's route. Its record was not kept, and the tile is to be built and signed off again.

Top
---

Run top_rebuild11 built the top from commit 4fb53ae on tile_rebuild1's views, with the engine strip at 306.18 um. The tree stage's balance put the six tile pins within 0.025 ns of one window start at edges of 0.037 to 0.041 ns on placement estimates, and the stage reported a flat skew of 0.425 ns at the slow corner. The eco's first two rounds ran (excerpt ``corr_top_rebuild11_eco.txt``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - round
     - setup slow
     - hold fast
     - eco skew
     - edits
   * - 0
     - -0.396 ns
     - +0.030 ns
     - 0.701 ns
     - 1,091 trim buffers, 6 tile-pin edits, 46 electrical edits
   * - 1
     - -0.133 ns
     - -0.037 ns
     - 0.378 ns
     - 23 trim buffers, 6 tile-pin edits, 6 electrical edits
   * - 2
     - -0.203 ns
     - -0.042 ns
     - 0.333 ns
     - tile take-back, 12 nets rerouted

The tile pins' edges were 0.153 to 0.166 ns at round 2, and the balance's own estimate on pin loads gave 0.279 ns. These are the eco's figures; no flat check-skew has run on this top. Each round's antenna passes ran in a session of their own (45 nets after round 0, 26 after round 1, none left after the passes). The session that ran round 1's passes went on with round 2, and its detailed route stopped with a segmentation fault in the router's pin access (``drt::FlexPA::genPatternsGC``, ``FlexGCWorker::initPA0``), so the eco failed and neither the repair round nor the finish stage ran. The cause was not traced: whether a route in a session that loaded a routed database and then ran the antenna passes meets this fault is not known, and no rerun was made.

Functional faults and the second build
--------------------------------------

Three faults of the RTL at 4fb53ae were mended at their causes before the second build (commit 0055cf0). Each has a test that fails on the RTL before its mend and passes after it:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - mend
     - test, and its failure before the mend
   * - a frame abandoned after an integration stopped by a restart with run 0
     - the timer keeps the bank through such a stop (``half_free``)
     - partial run: ``BENCH FAIL cycle 40400: frame epoch 1 seq 1 never received``
   * - STREAM ERROR in the cycle after done is seen
     - the fabric copy of delivering rises after two stages and falls after seven
     - regression bench, done_stream: ``frame 0: STREAM read after done got ERROR after 1 wait states``
   * - the holding register of the configuration cleared by a fabric reset during a capture
     - the register has no reset and is loaded only at a launch
     - regression bench, xfer_reset: ``Assertion failed in corr_regress_tb.dut.u_cfg_xfer.held_stable_at_capture``

The first tile build of this commit stopped in its eco with ``[ERROR DPL-0033] detailed placement checks failed``: the antenna passes placed fill, and the round placed it again over the first. With the fill placed before the passes, the eco ended clean after two rounds (setup +0.19 ns slow and hold +0.06 ns fast with fill); round 1's route left one antenna violation, and its pass left none. Its sign-off, run tile_signoff12 (``--record`` at 1142a85), passed 28 checks with setup +0.437 ns and hold +0.033 ns, antenna and drc with density and the extra rules among them. Run tile_release6 (``--release``) passed 29 checks with the record compared (14 of 14), mutants 29 of 30 and 14 of 20, coverage 100% of lines and branches.

The top's eco now starts the round after each antenna pass in a session of its own, from the database and extraction saved after the pass, so that no detailed route runs in a session that has run repair_antennas.

The first top build of the mended RTL, run top_rebuild12 (commit 1142a85), showed that a session started by ``continue_in_session`` kept the variable of the session that started it. The session for round 1, started from round 0's antenna session, still held ``ECO_ANTENNA=0``, so it loaded round 0's routed database, ran its antenna passes again and started another session for round 1, four sessions deep, until the build was stopped. The child now gets only its own variable (commit 30897f7). The build went on by hand from the round 1 database that the first antenna session had saved, with the same trim count (446), which is what the mended flow does, and the stage's stamp was brought up to the mended script.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 40

   * - round
     - setup slow
     - hold fast
     - eco skew
     - edits
   * - 0
     - -0.460 ns
     - -0.049 ns
     - 0.568 ns
     - 446 trim buffers, 22 clock nets split, 86 trim buffers resized, 11 tile-pin edits, 39 electrical edits; 47 antenna nets, 1 left after three passes
   * - 1
     - -0.418 ns
     - -0.054 ns
     - 0.444 ns
     - 466 trim buffers, 6 tile-pin edits, 6 electrical edits
   * - 2
     - -0.534 ns
     - -0.085 ns
     - 0.349 ns
     - tile take-back, 6 edits
   * - 3
     - -0.535 ns
     - -0.085 ns
     - 0.375 ns
     - setup repaired by sizing to 0.18 ns, hold to 0.05 ns; 1 driver resized, 3 slew violations left to sizing
   * - 4
     - +0.143 ns
     - +0.051 ns
     - 0.379 ns
     - none: one data pin over its slew limit, so the eco ended with violations left after four rounds

At round 1 the worst setup paths at the slow corner ended at the BIST read registers (``g_lane[1].u_sram.bist_pick`` to ``u_bist.bist_b_dout[13]``, -0.418 ns, through a ``sg13g2_nand4_1`` of 1.975 ns and a ``sg13g2_a22oi_1`` of 1.632 ns) and at the BIST port's clock gate (``u_crst_sync.stage[1]`` through six ``sg13g2_buf_1`` and a ``sg13g2_nand2_1`` of 1.305 ns, -0.362 ns). Both are weak cells on long wires, which the repair round's sizing is for.

A clean checkout of e28c446 (run clean_make9) ran ``make signoff``: the tile's flow, views and sign-off took 44 min 11 s, and the sign-off failed on the record alone, since that commit held release 1.4's tile record (cell area, power and wire length outside their bounds). The clone was moved to 2730405 and then to 30897f7, which change no input of the tile's stages, and ``make signoff`` went on: the tile's sign-off passed 29 checks with the record compared, and the clone's tile equals tile_rebuild2 byte for byte in its final database, DEF and netlist. Its top had reached the route stage when it was stopped, to give the cores to the release build, so this clean-checkout run did not finish.

The finish stage then stopped twice on the router's connectivity check (``[ERROR DRT-0206] checkConnectivity error``, ``Error: finish_slew_net_011418 1 pin not visited``). The one data pin over its slew limit at the slow corner was ``g_lane[2].u_sram.u_macro/A_BIST_ADDR[3]`` (0.6018 ns against 0.5952 ns), driven by the hold delay cell ``hold9343`` (``sg13g2_dlygate4sd3_1``) that the repair round added, 170 um away, with a second load (``place7250``) beside the SRAM pin. The stage's slew step gave such a pin a ``sg13g2_buf_2`` of its own, at the driver as committed, and in trials halfway to the pin and with the nets of the SRAM's pins within 5 um routed again; each failed the same way. An earlier note in this record said that the failing routes ended on Metal5 above the pin; the log of the committed run shows the new net's Metal5 route ending at x = 2016.0 um, 66 um short of the pin at x = 1950.3 um, at a gcell edge.

Trials on the eco's database in sessions of the stage's own set-up, each running the stage to its detailed route, traced the fault to the antenna repair that the stage ran on the guides of the rerouted nets before routing them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - trial
     - result
   * - slew buffer at the driver, guides of Metal2 to Metal4 added in the gcell outside the SRAM below the pin
     - DRT-0206 on the same net; the guides were not the cause
   * - hold cell moved to the centre of its loads (no buffer), repair (``-iterations 3``) before the route
     - DRT-0206 on ``clknet_trim_536``, the net of a resized clock driver
   * - the same, repair with ``-iterations 1``
     - DRT-0206 on ``clknet_trim_536``; the repair inserted one diode
   * - the same, no repair before the route
     - the route ended with no marker after three iterations (52, 1, 0)
   * - the same, repair with ``-jumper_only`` before the route, which inserted no jumper
     - the route began at 755 markers and ended at 0, with three antenna nets
   * - the same, repair written to a database and the route in a session of its own
     - DRT-0206 on ``clknet_trim_536``

Each failing net had its leftover route pieces at gcell centres, 7.2 um long. The stage now routes first and repairs antennas after the route (commit 4b0330c). The slew pin is mended by moving ``hold9343`` to the centre of its loads, which adds no cell and no net.

With that, the stage's route left one antenna net, ``net7813`` (the tile inputs ``bc_valid`` and ``dly_in_valid``), which the eco's passes had also left. A diode pass mended it and left ``u_tile_usb0/cross_en`` (``net7583``) at a Metal3 ratio of 367 against 200; two more diode passes, a jumper pass and a split buffer did not mend it. The tile's input is a Metal2 pin on the tile's top edge, and between the tile row and the SRAM row lies an 11 um keep-out with no placement. The net's diodes, the route stage's ``antenna_tile_127`` among them, stand in the strip beyond the SRAM row (at y = 1,152.9 um against the pin's 997.9 um), and so did the split buffer's legal site, so each joined the net above the Metal3 run along the keep-out. The buffer halfway between driver and cells, the stage's earlier rule, had been put halfway to the tile's origin, its corner. The stage now places a ``sg13g2_antennanp`` fixed on the keep-out row's site grid at the pin and cuts the keep-out round it, since the placement check took the cell for one outside the rows (``DPL-0004``). After its route no antenna net was left (commit 22be4e5).

The finish stage then ran to its end on run top_rebuild12: one hold buffer added, and the final database at the flow's parasitics with fill gives setup +0.144 ns and hold +0.160 ns at the slow corner, hold +0.051 ns at the fast corner, and shift setup +2.227 ns (``build/corr_top/reports/final_*.metrics``).

``signoff run signoff/corr_top.toml --record -j 4`` on that database (run top_signoff14, 33 min 54 s) ended ``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, record``. Its figures went to the record: setup +0.235 ns and hold +0.049 ns (its own extraction, without fill), 223.63 mW, 469,006 um2 of cells on a die of 6,002,280 um2, 15,482 synthesized cells. Its drc check took 1,462 s and its mutants check 1,974 s; the mutants left survivors 7 and 102 and 112.

``make own-checks`` on the same database (run own15): skew 0.339 ns slow and 0.275 ns fast, TopMetal2 spacing, spares, pin order, power (378.38 mW sustained, idle 6.08%, partial 31.40%), scan chains of both levels and the hand-off views passed. Two failed. Flat timing gave hold -0.018 ns at the fast corner in both modes (TNS -0.079 ns), on the BIST inputs ``bist_bm[*]`` to ``u_bist.mem_bm[*]``; the flow's timing of the same database gives +0.051 ns there. The ports' budgets count from the register nearest the mean clock arrival, and the flat session counts the tiles' 21,054 registers, which at the fast corner are clocked up to 0.27 ns before the top's, while the flow and the sign-off see the tiles as blocks and count the top's registers alone; so the flat session's budget starts earlier. Utilization at the top was 54.15% against 51 to 53%: 469,006 um2 of cells, 594 of them antenna diodes, on 866,062 um2 outside the macros and halos.

The flat session's reference register for the budgets of ``cclk`` was ``u_tile_lsb2/g_lag[0].u_lag.yy_out[5]$_DFF_PN0_/CLK``, a tile register, and the external delay of ``bist_bm[26]`` started at 1.748 ns at the fast corner; the path's capture clock reached ``u_bist.mem_bm[26]$_DFF_PN0_/CLK`` at 2.117 ns (``report_checks -format full_clock_expanded`` in a flat session of the check's set-up). The sign-off and the flow see each tile as a block, whose registers the sign-off's helper does not count, so their reference is a top register nearer the top's own mean. The finish stage's hold repair now holds the inputs of ``cclk`` that have a hold budget (``smp_*``, ``tstb_*``, the BIST inputs and ``scan_in[8:0]``) to 0.1 ns more, and puts the constraints' figure back after the repair (commit f091fd4):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run of the finish stage
     - result
   * - margin on the BIST, sample and strobe inputs (run top_finish16)
     - 24 hold buffers; legalization moved them by up to 108 um, and four BIST input nets (``bist_sel[1]``, ``bist_bm[7]``, ``bist_bm[13]``, ``bist_bm[10]``) were left over their antenna ratio on Metal3 (up to 1,026 against 200), since a port's net has no diode; the stage stopped on its antenna check
   * - the same, with up to three diode passes after the hold buffers' route (run top_finish17)
     - ended; 4 diodes in pass 1, 2 in pass 2 for an SRAM BIST net, no antenna net left; flat timing hold -0.005 ns at the fast corner, on ``scan_in[8]`` to ``u_bist.mem_pick[5]`` (scan data pin), an input left out of the margin
   * - the margin on ``scan_in[8:0]`` too (run top_finish18, commit f091fd4)
     - 25 hold buffers, 4 diodes in one pass; flow timing with fill: setup +0.145 ns slow, hold +0.160 ns slow and +0.051 ns fast, shift setup +2.226 ns; flat timing hold +0.031 ns at the fast corner and setup +0.048 ns at the slow corner (``make check-flat``)

``signoff run signoff/corr_top.toml --record -j 4`` on top_finish18's database (run top_signoff15, 42 min 0 s, beside a clean-checkout build) ended ``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, record``: setup +0.237 ns slow, +2.734 ns typical, +3.142 ns fast; hold +0.153 ns slow, +0.099 ns typical, +0.049 ns fast; shift setup +2.303 ns; recovery +0.845 ns; IR drop 0.40%; clock slew 135.7 ps; cclk port skew 0.148 ns; 223.63 mW; 469,420 um2 of cells; mutants 29 of 30 and 18 of 20 with survivors 7, 102 and 112 (Glenwood-CORR verification, Mutants out of reach); coverage 99.34% of lines and 99.61% of branches (``runs/excerpts/corr_top_signoff_release15.txt``). Its record replaced top_signoff14's in runs/signoff.csv. ``make own-checks`` (run own18) then passed every check but the top's utilization, 54.20% against 51 to 53% (``runs/excerpts/corr_top_own_checks_release15.txt``), and ``make worst-paths`` wrote the six worst paths (``runs/excerpts/corr_top_worst_paths_release15.txt``).

``signoff run signoff/corr_top.toml --release -j 4`` (run top_release8, commit 93be652, 29 min 23 s) ended ``SIGNOFF PASS corr_top: 32 passed; not applicable: frozen, rebuilt``, with the record compared (16 of 16), mutants 29 of 30 and 17 of 20 (survivors 7, 99, 102 and 112), coverage 99.34% and 99.61%, and the note that the kit's extra rules were not run for a release of over 10,000 cells.

A clean clone of 26e5330 (run clean_make11) ran ``make signoff``, moved on to 1b401de during its top's eco and to 93be652 before its top's finish stage. Its tile's flow, views and sign-off passed (29 checks, the record compared). Its top's flow ran to the final database; its scripts read the tile's views, which existed by then (``flow/corr_top/settings.tcl``), and its eco's rounds gave the figures of top_rebuild12's (round 4: setup +0.143 ns slow, hold +0.051 ns fast, skew 0.379 ns). The rules of the top take the tile's views by a wildcard when make starts, and at the start of a clean checkout there are none, so the stages' stamps named the tile's placeholder; the hand-off's own make then found every stage's stamp changed and built the top again. Commit f8c12bb makes the top in a make of its own after the tile's views exist.

The second build and the rest of ``make signoff`` then ran to the end (5 h 36 min in all, at most 5.2 GB resident): the top's sign-off passed 32 checks with the record compared, the own checks passed but check-utilization (54.20%), and ``make`` exited 2. The clone's tile and top final databases, DEF files and netlists and its hand-off LEF equal the release build's byte for byte, and its top SPEF differs in the date line.

Taller engine strip
-------------------

The top's utilization missed its band by 1.2 points on run top_rebuild12 (54.20%). The engine strip was sized on release 1.4's routed cells, and release 1.5's top holds 469,420 um2 of them. Four rows more (15.12 um) give 8,580 um2 a row of free area, so the strip went from 306.18 um to 321.30 um (commit 4ee85e4), a die of 2,310.24 x 2,613.24 um (6,037,212 um2, under the goal of 6,075,000 um2). Everything else was left as it was, and run top_rebuild13 rebuilt the top from synthesis on tile_rebuild2's views.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - top_rebuild12 (306.18 um)
     - top_rebuild13 (321.30 um)
   * - cells after placement, of the free area
     - 387,530 um2, 45.44%
     - 388,512 um2, 43.79%
   * - nets across the north and south SRAM rows
     - 77 and 73
     - 73 and 72
   * - flat skew of the tile pins after the tree, slow
     - 0.415 ns
     - 0.325 ns
   * - global-route overflow
     - 0
     - 0
   * - eco round 0, setup slow / hold fast / skew
     - -0.460 / -0.049 / 0.568 ns
     - -0.579 / -0.000 / 0.589 ns
   * - eco round 4, setup slow / hold fast / skew
     - +0.143 / +0.051 / 0.379 ns
     - +0.122 / +0.050 / 0.364 ns

The eco ended after four rounds as on top_rebuild12 (1,239 trim buffers in round 0's three passes), and the finish stage added 11 hold buffers and one diode. The final layout at the flow's parasitics with fill gave setup +0.095 ns slow, hold +0.050 ns fast and shift setup +2.061 ns. ``make own-checks`` on it (run own19) passed every check, utilization included: 476,240 um2 of cells on 900,383 um2, 52.89%.

``signoff run signoff/corr_top.toml --record -j 4`` on it (run top_signoff16, 48 min) failed one check, electrical, with 30 passed:

::

    FAIL  electrical   17 of 19 items passed, 434 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place7856/X 613.5 fF (at most 600)

``place7856`` is a ``sg13g2_buf_2`` that drives three tile inputs and 28 antenna diodes. At the end of the eco it drove 23 diodes and 0.591 pF at the slow corner (with fill), under its limit of 0.6 pF, and the finish stage's diode passes, which come after the eco's electrical repair, added five and rerouted the net (0.640 pF with fill, 613.5 fF in the sign-off's extraction without fill). The finish stage's slow-corner session now also lists every driver over 90% of its cell's capacitance limit on the eco's parasitics, and the stage sizes each up to the next drive strength of its function before its route (commits 541ee79 to 453c26e). On top_rebuild13 that took three ``sg13g2_buf_2`` to ``sg13g2_buf_4`` (0.591, 0.584 and 0.542 pF) and one scan flop from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2`` (0.278 of 0.3 pF). The first trial of the step stopped on a Tcl error, and the second reused the name of the stage's clock-driver size table, so that one trim buffer was left unsized; both were stopped in the finish stage and mended before its run.

The finish stage with the step (run top_finish20) added 13 hold buffers and one diode, and the final layout at the flow's parasitics with fill gave setup +0.120 ns slow, hold +0.050 ns fast and shift setup +2.061 ns, with no pin over its capacitance limit. ``signoff run signoff/corr_top.toml --record -j 4`` (run top_signoff17, 43 min 30 s) ended ``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, record`` (``runs/excerpts/corr_top_signoff_strip.txt``), and its record replaced top_signoff15's in runs/signoff.csv. ``make own-checks`` (run own20, ``runs/excerpts/corr_top_own_checks_strip.txt``) passed every check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_rebuild12 (top_finish18)
     - top_rebuild13 (top_finish20)
   * - die
     - 2,310.24 x 2,598.12 um
     - 2,310.24 x 2,613.24 um
   * - top utilization of the free area
     - 54.20% (469,420 um2), missed
     - 52.90% (476,324 um2)
   * - sign-off setup slow, hold fast
     - +0.237 ns, +0.049 ns
     - +0.269 ns, +0.046 ns
   * - flow with fill, setup slow, hold fast
     - +0.145 ns, +0.051 ns
     - +0.120 ns, +0.050 ns
   * - flat timing with fill, setup slow, hold fast
     - +0.048 ns, +0.031 ns
     - +0.120 ns, +0.039 ns
   * - compute skew across the hierarchy, slow
     - 0.339 ns
     - 0.333 ns
   * - ``cclk`` port skew, slow
     - 0.148 ns
     - 0.107 ns
   * - clock slew, typical
     - 135.7 ps
     - 133.4 ps
   * - sustained power with fill, idle, partial
     - 378.38 mW, 6.08%, 31.40%
     - 378.97 mW, 6.34%, 31.72%
   * - top spares with ties, without
     - 1.30%, 0.96%
     - 1.27%, 0.94%

A clean clone of 4ee85e4 (run clean_make12) ran ``make signoff`` beside the release build. It was moved on to 541ee79, b10e48f and 453c26e during its top's eco, whose inputs those commits do not change. Its top's first build ran the finish stage of 4ee85e4, and its hand-off make, which found the stage's stamp changed, ran the stage of 453c26e. ``make`` exited 0 after 4 h 30 min (at most 5.7 GB resident in one process): corr_tile ``SIGNOFF PASS`` (29 checks), corr_top ``SIGNOFF PASS corr_top: 32 passed; not applicable: frozen, rebuilt``, with the record compared against top_signoff15's figures, which the clone held, and every own check passing, utilization at 52.90%. The clone's tile and top final databases, DEF files and netlists, and its hand-off LEF and netlist, equal the release build's byte for byte, and its top SPEF differs in the date line.

Fill at the tile outlines and diodes at the macro pins
------------------------------------------------------

Release 1.5's top (top_rebuild13) breaks two of the kit's rules that its sign-off runs did not report. Reported on a build from a clean checkout of c8c9fe2, with the kit's ``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc`` on the area cut out of the GDS, and with the kit's antenna deck changed to count a diode only from the metal that joins it (these figures were not measured again here, since that build no longer exists here):

::

    TM2Fil.b: Min. TopMetal2:filler space = 3.00. At (20.160, 1827.920); (20.160, 1959.010); (790.080, 627.618) um
    g_lane[3].u_sram.u_macro/B_BIST_ADDR[5] (net7227): 236 on Metal3, against 200
    g_lane[5].u_sram.u_macro/A_BIST_ADDR[1] (net7296): 227 on Metal2, against 200
    g_lane[3].u_sram.u_macro/B_BIST_ADDR[7] (net7217): 221 on Metal2, against 200

The fill fault lies on the west edges of tiles (x = 20.16 and 790.08 um). Each level makes its fill 1 um inside its own outline, and the top kept its fill 1 um outside the tiles on every layer, so pieces of the two levels stood 2 um apart, enough for the 0.42 um of MFil.b on Metal1 to Metal5 but not for the 3.00 um of TM1Fil.b and TM2Fil.b. The top's TopMetal1 and TopMetal2 fill now keeps 3 um outside each tile (``flow/fill.tcl``), and the tile's fill is unchanged.

The antenna faults are at SRAM inputs. The flow's ``check_antennas`` reads an SRAM as its abstract, whose gate area it counts but not the SRAM's own wire (up to 41% of the limit), and the route stage had diodes beside the tile inputs only. The legalizer also put a tile input's diode in the strip beyond the SRAM row, over 140 um from the pin, where it joins the net above the pin's wire. The route stage now fixes a diode at the nearest free site of the nearest rows beside every input of the tiles and SRAMs, keep-outs included, with the keep-out cut round it and the buffers' placement padding kept, and places one beside every gate that a tile or SRAM output drives (``flow/corr_top/pin_diodes.tcl``). The finish stage places its own extra pin diodes by the same procedure. The tile clock pins keep their balanced drivers alone.

The diodes take about 14,000 um2, which would put the routed cells at about 54.5% of the free area, over the band of 51 to 53%. The engine strip grew four rows, from 321.30 um to 336.42 um, a die of 2,310.24 x 2,628.36 um (6,072,137 um2, under the goal of 6,075,000 um2). A placement trial on the tile's placeholder (top_diodes1) gave 2,594 diodes, 1,962 of them fixed, in 33 s, at a median of 10.8 um from their pins (95% within 15.0 um), with no legalization failure.

Run top_rebuild14 rebuilt the top from synthesis on a tile rebuilt from the same scripts (its eco rounds gave tile_rebuild2's figures, setup +0.186 ns slow and hold +0.053 ns fast after round 1). Its route stage first stopped with no free site within three rows of an SRAM clock pin, and then on the placement check (``DPL-0011``, padding) beside clock buffers; the procedure now searches the nearest 40 rows and keeps the padding. The third try placed 2,630 diodes (1,962 fixed, median 14.3 um and 95% within 53.4 um of their pins after the tree's buffers), and global and detailed routing ended without overflow or marker. In eco round 1's fill no TopMetal1 or TopMetal2 fill piece of the tiles and the top stands within 3 um of another (19,059 pieces on TopMetal1, 23,350 on TopMetal2, measured on the round's stream and fill file).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_rebuild13
     - top_rebuild14
   * - die
     - 2,310.24 x 2,613.24 um
     - 2,310.24 x 2,628.36 um
   * - cells after placement, of the free area
     - 388,512 um2, 43.79%
     - 359,307 um2 at the floorplan check, 38.99% of 921,483 um2
   * - diodes from the route stage
     - at the tile inputs and the gates behind the tile outputs, placed by the legalizer
     - 2,630, of which 1,962 fixed beside the macro inputs
   * - eco round 0, setup slow / hold fast / skew
     - -0.579 / -0.000 / 0.589 ns
     - -0.288 / +0.001 / 0.637 ns
   * - eco round 1, setup slow / hold fast / skew
     - -0.275 ns / not in the record / not in the record
     - -0.219 / -0.053 / 0.343 ns
   * - eco round 4, setup slow / hold fast / skew
     - +0.122 / +0.050 / 0.364 ns
     - +0.134 / +0.050 / 0.514 ns
   * - finish stage
     - top_finish20: 13 hold buffers, one diode
     - top_finish21: 21 hold buffers, no antenna net left, no driver over 90% of its capacitance limit
   * - flow with fill, setup slow / hold fast / shift setup
     - +0.120 / +0.050 / +2.061 ns
     - +0.136 / +0.050 / +1.952 ns
   * - top utilization of the free area
     - 52.90% (476,324 on 900,383 um2)
     - 53.10% (496,335 on 934,704 um2), **missed**

check-antenna-strict on a GDS streamed from the route stage's database (before the eco, without fill; 1,407 s at three threads) found no marker at any macro, and 58 markers over 220 on seven standard-cell gates in the strip, on Metal3 and every layer above (excerpt ``corr_top_rebuild14_route_antenna_strict.txt``). The route stage's own ``check_antennas`` had left no net over its ratio, so the flow's check and the strict deck disagree on the top's own nets, for a cause not traced. The eco reroutes nets and runs antenna passes after each round, and whether they mend these gates is not known.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - gate
     - worst ratio
     - net
   * - ``place6155/A`` (``sg13g2_buf_1``)
     - 679.8
     - ``net6155``, from ``place6156/X`` alone
   * - ``_10293_`` (``sg13g2_nand2_1``)
     - 549.4
     - ``g_lane[5].u_engine.high[18]`` or ``net7889``
   * - ``place6049/A`` (``sg13g2_buf_1``)
     - 526.4
     - ``g_lane[0].u_sram.u_bist_gate.enable``, with two diodes
   * - ``_10700_`` (``sg13g2_a22oi_1``), two gates at x = 943.7 and 944.3 um
     - 358.4
     - two of its four inputs, or one of them and a neighbour's
   * - ``place7938/A`` (``sg13g2_buf_2``)
     - 256.0
     - ``net7940``, with four diodes
   * - ``g_lane[2].u_sram.u_bist_gate.u_gate`` (``sg13g2_slgcp_1``)
     - 246.5
     - ``net6048`` or ``net10433``

Two own checks now judge these rules on the top's GDS (Glenwood-CORR project checks). check-drc-windows runs both decks on windows cut 25 um either side of every macro outline and the die edge; on a copy of the tile's layout with one TopMetal2 fill piece 2 um from another it fails with the one marker (``rule TM2Fil.b: 1 markers``, 264 s at four runs), and on the tile's own layout it passes (one run for the whole outline, 11 min). check-antenna-strict fails on a copy of the tile's layout with an inverter on 800 um2 of Metal2 (12 markers at a ratio of 3,309.6) and passes on the tile's own layout (7 min 26 s).

The eco ended after round 4 and the finish stage (run top_finish21) added 21 hold buffers and left no antenna net. The final layout holds 2,850 ``sg13g2_antennanp`` and misses the utilization band by 0.10 point: 496,335 um2 of cells on 934,704 um2, 53.10% (check-utilization). The diodes and the eco's buffers took 20,011 um2 more than release 1.5's routed cells against the 14,120 um2 that the strip was sized for, and the die cannot take another row under its 6,075,000 um2. The shared ties of the finish stage (below) bring it back into the band.

On the final GDS check-antenna-strict found no antenna marker at all (1,201 s at five threads, excerpt ``corr_top_rebuild14_antenna_strict.txt``), so the seven gates that the route stage's layout showed were mended by the eco's rerouting and passes. check-drc-windows found no marker of the kit's main deck or its extra-rules deck away from the cut edges (1,855 s at seven runs, excerpt ``corr_top_rebuild14_drc_windows.txt``). The project's checks that ran on it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result on top_finish21
   * - check-antenna-strict
     - pass, no marker
   * - check-drc-windows
     - pass, no marker counted
   * - check-flat
     - pass, setup +0.136 ns slow func, +1.826 ns slow shift, hold +0.050 ns fast
   * - check-skew
     - pass, 0.486 ns
   * - check-tm2, check-spares
     - pass; top spares 1.14% of its cells, 0.85% without the holding ties
   * - check-utilization
     - **fail**, 53.10%

Shared ties and hold without fill
---------------------------------

The floorplan stage's tie repair gives every constant input a tie cell of its own. In top_finish21, 593 ties each held one pin of a register: the reset of 584 registers that have none in the RTL (528 of them in the FIFO's words, 40 in the configuration's holding register, 16 in the slave's held address and size) and the data input of nine reset and synchronizer stages, 4,304 um2 in all. The finish stage now lets ties of one value whose register pins lie within 20 um of the first tie's pin, in x and in y, share that tie, up to eight pins, the library's fanout limit as the plan gives it (Glenwood-CORR plan, Spare cells); the spares' and the revision's ties and the ties of SRAM pins, each of which has a diode, stay as they are. Its finish stage on top_rebuild14's eco database (run top_finish22) put 579 of the 593 pins on 111 shared ties and removed 468 ties (3,397 um2), rerouted 130 nets, added 23 hold buffers and left no antenna net and no router marker; check-utilization gave 52.74% (492,971 um2 on 934,704 um2), inside its band, with the flow's timing unchanged (setup +0.136 ns slow, hold +0.051 ns fast). check-antenna-strict (1,338 s at four threads) and check-drc-windows (2,479 s at five runs) found no marker on its GDS, and check-power gave 380.41 mW sustained.

``signoff run signoff/corr_top.toml --record -j 4`` on it (run top_signoff18, 66 min) failed one check, slack (excerpt ``corr_top_signoff18.txt``)::

    FAIL  slack        34 of 36 items passed, 538 s
            fail hold/func/fast_1p32V_m40C: -0.006666 ns (at least 0), u_bist.mem_din[22]$_DFF_PN0_/Q to g_lane[4].u_sram.u_macro/B_BIST_DIN[22]; 2 of 9611 endpoints miss, by 0.01319 ns in all

The flow's extraction with the fill gave that pin +0.055 ns at the fast corner; the sign-off's own SPEF, read into the flow's session, gave -0.0067 ns, and 25 endpoints under the 0.05 ns margin. The fill adds capacitance to data and clock nets alike; on this path it made 0.062 ns of hold, for a cause not traced further. Every other check passed. Its record was not kept. The finish stage now extracts its routed layout without the fill too and repairs hold a second time, to the same margin, on that extraction (``flow/corr_top/finish_hold.tcl``).

With it (run top_finish23) the hold repair added 23 buffers on the extraction with fill and 21 on the one without, and the final layout gives setup +0.136 ns slow and hold +0.051 ns fast with the fill, and hold +0.044 ns fast on the flow's own extraction without fill, where the BIST pin has +0.258 ns. Its utilization is 52.78% (493,314 um2 on 934,704 um2).

``signoff run signoff/corr_top.toml --record -j 6`` on top_finish23 (run top_signoff19, 47 min) ended ``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, record``, with setup +0.227 ns slow and hold +0.044 ns fast in its own extraction, drc with density and the extra rules, antenna, mutants at 96.7% (all) and 80.0% (control) with survivors 7, 102 and 112, coverage 99.3% of lines and 99.6% of branches, 225.64 mW and 493,314 um2 of cells (excerpt ``corr_top_signoff19.txt``). Its record replaced top_signoff17's in runs/signoff.csv. Its typical SPEF holds 361.20 pF of net capacitance, the flow's with the fill 380.71 pF, over the same 24,222 nets.

``signoff run signoff/corr_top.toml --release -j 8`` (run top_release10, commit 57b37d1) then ended ``SIGNOFF PASS corr_top: 32 passed; not applicable: frozen, rebuilt``, with the record compared (16 of 16); setup +0.227 ns slow, +2.436 ns typical, +2.938 ns fast; hold +0.193 ns slow, +0.111 ns typical, +0.044 ns fast; shift setup +2.117 ns; recovery +1.414 ns; IR drop 0.41%; clock slew 127.4 ps; mutants 29 of 30 and 17 of 20 (survivors 7, 99, 102 and 112); coverage 99.3% and 99.6%; and the note that the kit's extra rules were not run for a release of over 10,000 cells (excerpt ``corr_top_release10.txt``).

The checks of ``make own-checks`` were run one by one on top_finish23 (run own22), not by ``make own-checks`` itself, and each passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result on top_finish23
   * - check-antenna-strict
     - pass, no marker (1,295 s at four threads; excerpt ``corr_top_finish23_antenna_strict.txt``)
   * - check-drc-windows
     - pass, no marker away from the cut edges (2,908 s at four runs; excerpt ``corr_top_finish23_drc_windows.txt``)
   * - check-utilization
     - pass, top 52.78%, tile 57.58%, channels 39.84 um
   * - check-flat
     - pass, setup +0.136 ns slow func and +1.830 ns slow shift, hold +0.051 ns fast
   * - check-skew
     - pass, 0.492 ns slow, 0.255 ns fast
   * - check-tm2, check-spares, check-pin-order
     - pass; top spares 1.16% of its cells, 0.86% without the holding ties; 284 pins
   * - check-power
     - pass, 380.41 mW sustained, idle 6.58%, partial 31.84% (excerpt ``corr_top_finish23_power.txt``)
   * - scan-tile, scan-top
     - pass, 4 and 10 chains
   * - check-handoff
     - pass, LEF 0 mismatches, Liberty within 0.001 ns

The tile that the flow rebuilt for top_rebuild14, whose eco figures equal tile_rebuild2's, passed ``signoff run signoff/corr_tile.toml --release -j 4`` (run tile_release7, 11 min 40 s): 29 checks, the record compared (14 of 14) with tile_signoff12's (excerpt ``corr_tile_release7.txt``).

Not run
-------

``make signoff`` from a clean checkout of the current commit, and ``make own-checks`` as one command (its checks ran one by one, run own22). The sign-off and the power, scan, pin-order and hand-off checks on top_finish21, which was replaced.

The metal-only trial on release 1.5's database.
