STATUS bit for BIST and revision 0x02 by a change of metal alone (release 1.4)
=============================================================================

Release 1.3 (commit 6008f0d, tile of run tile_spares1, top of run top_spares2) is taken as taped out. Release 1.4 adds STATUS bit 5 ``bist_active`` and raises the revision to 0x02 with metal and via edits alone on release 1.3's top (plan, Release 1.4). This record covers the base build, the edit list and how its nets were found, the runs of the metal-only stage, the sign-off of the result and the findings of the review of release 1.3.

Base layers
-----------

The RTL holds release 1.4, and the define ``CORR_RELEASE_1_3``, which the top's synthesis settings set, gives release 1.3's text. A synthesis with it equals release 1.3's ``1_synth.v`` byte for byte, and so does one of the committed release 1.3 RTL in a scratch tree, which shows that the synthesis itself still repeats. A top parameter was tried first (``BIST_STATUS`` and ``REVISION`` set by ``read_slang -G``). The revision parameter alone left the netlist equal, but an unused ``bist_active`` input port on the slave changed the order in which Yosys's passes met the cells and gave 13,695 cells against 13,763, of the same function, so the base build would not have been release 1.3's. The metal-only stage reads release 1.3's final database, which every later stage of the base build reproduces from that netlist (runs tile_spares2 and clean_make7 of release 1.3), and the clean-checkout run below rebuilt it.

Edit list
---------

``flow/corr_top/eco/release_1_4.edits`` holds 34 edits: the synchronizer from the two spare flops of the fabric synchronizers' cluster, the STATUS read path from a NAND2 and the MUX2 of the slave's cluster, and the revision bits 0 and 1 moved to their spare ties as in trial top_eco_trial1.

The read path needs the condition under which the RTL loads STATUS into HRDATA: a legal read of address 0x00C, accepted, with no INT_STEPS check waiting and not in the first cycle of an ERROR response. Synthesis kept no net of that name. The nets of the read data register's input cone were simulated on 4,096 random words biased to the slave's addresses, register outputs and ports taken as free, and each was compared with the RTL's terms (scratch scripts, not kept). Every word agreed with a NAND of two nets: ``_04876_`` (the decode of a legal STATUS read, ahead of its buffer) and ``_01975_`` (an accepted transfer with neither ``steps_wait`` nor ``HRESP`` with ``ready_q`` low).

The first list (run top_eco1) took the Q of ``u_ahb.ready_q$_DFF_PN1_`` as ``ready_q`` and built the term from five gates. Synthesis had made that set flop a reset flop holding ``ready_q`` inverted, so the simulation, which took the same flop at its face value, agreed with the wrong term. The sign-off's equivalence check (run eco_pre1) failed ``u_ahb.HRDATA[5]`` alone, of 4,121 registers. A comparison of the patched release netlist with the synthesis of the RTL, on the same random words, then showed 44 of 4,096 words apart, all with HRESP high. The same search with the flop inverted found the two-net form, which agrees with the synthesis on all words of three seeds and passed the equivalence check.

The same first run failed ``electrical`` on fanout, since ``net6008`` (the decode's buffer) and ``net7761`` (the reset buffer of ``u_running_sync``) reached 9 loads against 8. The list takes ``_04876_`` ahead of the buffer and puts the second stage's reset on ``net7760``, the reset buffer beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - spare used
     - cell
     - joined to
   * - ``spare_fabric_sync_dfr_0``
     - ``sg13g2_sdfrbpq_1``
     - D ``g_lane[0].u_sram.bist_en`` (Q of ``u_bist.en_delay[2]``), CLK ``clknet_5_3_0_fclk_strip1``, RESET_B ``net7761``, Q ``u_bist_active_sync.stage[0]``
   * - ``spare_fabric_sync_dfr_1``
     - ``sg13g2_sdfrbpq_1``
     - D ``u_bist_active_sync.stage[0]``, CLK ``clknet_5_3_0_fclk_strip1``, RESET_B ``net7760``, Q ``bist_active_f``
   * - ``spare_ahb_nand2_0``
     - ``sg13g2_nand2_1``
     - ``_04876_``, ``_01975_``, Y ``u_ahb.status_read_n``
   * - ``spare_ahb_mux2_0``
     - ``sg13g2_mux2_1``
     - S ``u_ahb.status_read_n``, A0 ``bist_active_f``, A1 ``_01371_``, X ``u_ahb.rdata_next[5]`` into ``u_ahb.HRDATA[5]``
   * - ``spare_revision_tielo_0``, ``spare_revision_tiehi_1``
     - ties
     - the loads of revision bits 0 and 1

The spares left are 226 of the top's 232 usable spare cells (1.02% of its cells), and the east end keeps 14 flops and 78 gates (``make check-spares`` on the change).

Metal-only stage
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - result
   * - top_eco1
     - first list, 49 edits: routed and filled, then stopped in its new timing step, which opened the sessions' pipes for reading while their output went to the logs; they are now opened for writing
   * - top_eco2
     - first list again: 22 nets rerouted, no marker, no antenna, setup +0.031 ns slow and hold +0.050 ns fast. Run eco_pre1 (``--only`` of every check but the function ones) failed equiv on ``u_ahb.HRDATA[5]`` and electrical on two fanouts
   * - top_eco3
     - the fanout fix with the first read path, in a scratch build, stopped when the polarity was found
   * - top_eco4
     - the released list, 34 edits: 16 nets rerouted, 1 neighbour net rewired (``net8260``), 3 nets removed (the two released revision ties' and the synchronizer's holding tie ``spare_fabric_sync_hi_0``), no jumper, no DRC marker, no cell added, removed, moved or resized. Run eco_signoff1 (``--record``) on it failed only its planted fault, whose item was written ``bench:test=bist`` where the sign-off names it ``bench:run/test=bist``; the fault's bench run did fail. Make then ran the stage again inside ``make doc-picture`` while eco_signoff1 was reading the build, because ``file copy`` had kept the start's time on ``final_activ.gds``
   * - top_eco_bad
     - the released list with ``set_max_delay 0.1`` to the D pin of ``u_ahb.HRDATA[5]`` added to the constraints, in a scratch build at four threads: the stage stopped on its own timing, ``setup slack -16.972 ns at the slow corner in func mode``
   * - top_eco5
     - the released list after the stage gives its copies the time of writing: DEF and netlist equal to top_eco4's byte for byte, SPEF equal but its date line, 225 s in the stage (140 s detailed route, 54 s fill, 15 s extraction, 6 s timing). A second ``make top-metal-eco`` did nothing

The report of top_eco5 (``reports/metal_eco.rpt``):

.. code-block:: text

   nets rerouted: 16 (_01371_ _01975_ _04876_ bist_active_f clknet_5_3_0_fclk_strip1 g_lane\[0\].u_sram.bist_en net7760
     net7761 revision_0_low revision_1_high spare_ahb_lo_1 spare_ahb_lo_2 spare_fabric_sync_lo_0 u_ahb.rdata_next[5]
     u_ahb.status_read_n u_bist_active_sync.stage[0])
   nets removed, their drivers left open: 3 (spare_fabric_sync_hi_0 u_ahb.revision\[0\] u_ahb.revision\[1\])
   nets with new wiring: 17, of which 1 were not edited (net8260)
   antenna nets: 0 after 0 repairs with jumpers
   drc markers: 0
   cells added: 0    cells removed: 0    cells moved: 0    cells resized: 0

   corner   mode   check    worst ns    negative ns
   slow     func   setup       0.031          0.000
   slow     shift  setup       2.644          0.000
   fast     func   hold        0.050          0.000
   fast     shift  hold        0.050          0.000

   layer         start      now  removed    added
   Metal2        57571    57571       32       32
   Metal3        37976    37977       28       29
   Metal4        56603    56586       58       41
   Metal5        71386    71354       80       48

The compute clock nets are untouched. The one clock net that the change joins is the fclk leaf ``clknet_5_3_0_fclk_strip1``, which takes the two synchronizer flops (5 loads to 7).

Masks and views
---------------

``make mask-layers`` compared the two streams: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ, with the metal fill of Metal2 to Metal5, and every other layer and every cell below the top cell is the same. Metal1 differs by 1.1 um2 and Via1 by 0.6 um2, at the pins of the joined cells. The hand-off LEF keeps its size, its 286 pins and their antenna values, and 45 obstruction rectangles on Metal4 and Metal5 change. The Liberty models keep their pins and arcs; the setup of the AHB-Lite address and control inputs grows by up to 0.117 ns at the slow corner through the new select into HRDATA[5], and no compute-side arc moves by 0.001 ns (Glenwood-CORR integration, Release 1.4). Release 1.3's views for the comparison were written again from its database by the same hand-off script.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - result
   * - eco_pre1
     - ``--only`` of the layout, logic and timing checks on top_eco2: equiv failed ``u_ahb.HRDATA[5]`` (1 of 4,121 registers), electrical failed ``place6009/X`` and ``place7762/X`` at 9 loads; the other 23 checks passed
   * - eco_signoff1
     - ``--record`` on top_eco4: SIGNOFF FAIL, 31 passed, faults failed on the item name above
   * - eco_signoff2
     - ``--record`` on top_eco5 at commit d35dae8, written into ``runs/signoff.csv`` at 5a5e017: SIGNOFF PASS, 32 checks
   * - eco_release1
     - ``--release`` at 5a5e017: see below

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 72 s
   PASS  crossings    9 of 9 items passed, 67 s
   PASS  frozen       10 of 10 items passed, 80 s
   PASS  drc          3 of 3 items passed, 964 s
   PASS  faults       1 of 1 items passed, 36 s
   SIGNOFF PASS corr_top_eco: 32 passed; not applicable: rebuilt, record

The frozen check's items all show 0 changes. Its figures are cells_added 2, cells_removed 3, cells_resized 0, cells_moved 0 and nets_rerouted 21. It counts an instance as absent from a netlist when none of its pins is connected (``sg13g2_tielo spare_revision_tielo_0 ();`` in the start), so the two spare revision ties that the change joined count as added and the two released revision ties and the holding tie that it left open count as removed. The stage's own count from the database is 0 of each.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (top_signoff13, own checks of top_spares2)
     - release 1.4 (eco_signoff2, own_eco2)
   * - sign-off setup, slow / typical / fast
     - +0.087 / +2.776 / +3.163 ns
     - +0.087 / +2.776 / +3.163 ns
   * - sign-off hold, slow / typical / fast
     - +0.154 / +0.102 / +0.039 ns
     - +0.154 / +0.102 / +0.039 ns
   * - shift setup, slow
     - +2.818 ns
     - +2.818 ns
   * - flat timing with fill, setup slow / hold fast
     - +0.031 / +0.047 ns
     - +0.031 / +0.047 ns
   * - compute skew, slow / fast
     - 0.595 / 0.281 ns
     - 0.595 / 0.281 ns
   * - IR drop
     - 0.43%
     - 0.43%
   * - power, sustained / idle / partial
     - 388.06 mW / 5.88% / 31.37%
     - 388.06 mW / 5.88% / 31.37%

The worst paths of both layouts are the same (``make worst-paths``; excerpts ``corr_top_worst_paths_release13.txt`` and ``corr_top_worst_paths_release14.txt``): setup at the slow corner from ``g_lane[4].u_engine.read_data[0]`` to ``g_lane[4].u_engine.mem_wr_data[31]`` (+0.031 ns), and in lanes 1 and 0 (+0.171 and +0.178 ns); hold at the fast corner on three scan inputs inside ``u_tile_lsb2`` (+0.047, +0.047 and +0.048 ns). None of their cells or nets is among those that the change joined or rerouted. The paths through the change, from flat timing with the fill at the slow corner in func mode, are:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - release 1.3
     - release 1.4
   * - AHB-Lite inputs to ``u_ahb.HRDATA[5]``, 10 ns input budget
     - +3.34 ns
     - +2.93 ns
   * - ``u_bist.en_delay[2]`` to ``spare_fabric_sync_dfr_0/D``, 7.5 ns bound
     -
     - +5.94 ns (1.01 ns of delay)
   * - first stage to second stage
     -
     - +18.70 ns
   * - ``spare_fabric_sync_dfr_1`` through the MUX2 to ``u_ahb.HRDATA[5]``
     -
     - +17.54 ns


Own checks
----------

``make own-checks`` read the change through ``RELEASE_TOP`` (``build/corr_top_eco``) and passed every check on top_eco4 (run own_eco1) and on top_eco5 at commit 5a5e017 (run own_eco2):

.. code-block:: text

   CHECK flat_timing PASS 0.031 0.000
   CHECK skew PASS 0.595 0.600
   CHECK utilization PASS tile=58.87%,top=50.50%,channel=39.84um tile=58-3+1%,top=52-3+1%,channel<=40um
   CHECK tm2_spacing PASS 0 0
   CHECK spares PASS corr_top: 312 spare cells in 16 clusters, 0 problems
   used by metal-only changes 6, left 226 of 232 (1.02% of the level's cells)
   ratio idle/sustained   5.88 %  limit 15.0 %  pass
   ratio partial/sustained  31.37 %  limit 40.0 %  pass
   scan flops 4119, on chains 4119, plain flops 32, first stages 95
   SCAN PASS 10 chains, 3070 shift cycles
   CHECK handoff_lef PASS 0 0
   CHECK handoff_lib PASS 0.000 0.050

The compute skew is release 1.3's 0.595 ns to the picosecond, as it must be with no compute clock net changed. The scan check counts 32 plain flops, the two synchronizer stages and the 30 unused spare flops, and the chains keep their lengths (2,811 to 2,814 flops on the compute chains, 250 on the fabric chain).

Tile
----

The tile does not change in release 1.4, but the new synthesis script's text changes the tile's stamps, so ``make`` rebuilds it. The clean checkout's tile (run clean_make8) was compared with tile_spares1's, whose files the release's build holds and whose sign-off runs (tile_signoff9, tile_release5) stand for release 1.4 only if the two are equal:

.. code-block:: text

   same corr_tile/1_synth.v, final.odb, final.def, final.v
   same corr_tile/views/corr_tile.lef, corr_tile_{slow,typ,fast}_*.lib, corr_tile_{slow,typ,fast}_*.insertion
   final.spef: equal but the *DATE line
   final.gds: 424 bytes apart, all in the dates of BGNLIB and BGNSTR
   GDS SAME 3547530 records, 53 of them dated and compared without their dates

The stream writer puts the time of writing into those records, so no rebuilt GDS equals an older one byte for byte; with the dates set aside the streams are equal.

Clean checkout
--------------

Run clean_make8 is ``make signoff`` in a clean clone of the release commit 5a5e017, with build/ a link to an empty folder, neither moved to another commit nor paused. It ran beside this record's other runs for its first 35 minutes (the release run, the second own checks and a CI trial), then alone. It exited 0 after 2 h 24 min 38 s of wall time, at most 5.9 GB resident in one process.

.. code-block:: text

   SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS corr_top_eco: 33 passed; not applicable: rebuilt
   CHECK flat_timing PASS 0.031 0.000
   CHECK skew PASS 0.595 0.600
   CHECK handoff_lef PASS 0 0
   CHECK handoff_lib PASS 0.000 0.050
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:24:38

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - stage (from the times of their outputs)
     - minutes
   * - tile flow and views
     - 16
   * - tile sign-off
     - 10
   * - base top to its route
     - 15
   * - base top eco
     - 51
   * - finish stage and stream
     - 9
   * - metal-only change, its synthesis and hand-off views
     - 5
   * - sign-off of the change (drc 1,104 s)
     - 30
   * - own checks
     - 11

Its builds equal the project's release build:

.. code-block:: text

   same corr_top/final.odb, final.def, final.v        (the base layers, release 1.3's top)
   same corr_top/1_synth.v ... 7_eco.odb, 7_eco.def, 7_eco.v
   same corr_top_eco/final.odb, final.def, final.v, synth/1_synth.v
   same handoff/corr_top.lef, .v, .sdc, _shift.sdc, the four Liberty models, both spare lists
   GDS SAME 8249746 records, 245 of them dated and compared without their dates   (base top against release 1.3)
   GDS SAME 8250167 records, 245 of them dated and compared without their dates   (change against top_eco5)

Review findings of release 1.3
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - finding
     - answer
   * - clean checkout not of one commit
     - the README's status now says what clean_make7 was; clean_make8 ran from the release commit, neither moved nor paused (below)
   * - BIST edge only in scratch probes
     - the bist run has rises sampled at A(m) + 131 and A(m) + 132 of two integrations, and checks frames, sequence numbers, done, the bist flag and STATUS bit 5 at the ports. The sign-off takes at most twelve bench runs, so the cases are in the bist run and not a run of their own
   * - overrun after a BIST cut masked
     - the model gives ``overrun`` 0 for a frame that BIST cut off, and the bist run compares IRQ_STATUS unmasked after the cut
   * - worst paths not named
     - ``make worst-paths`` on both layouts, above; the change touches none of the six paths
   * - skew margin of 5 ps
     - split into the tile's 0.399 ns and the top's 0.196 ns, with the next rebuild's balancing, in the plan's timing budgets; no rebuild here
   * - metal-only stage gaps
     - the stage's timing report and its stop were added and seen to fail on a bad input; release 1.4 was signed off in full; its route had no antenna and met no DRT-0206, so the jumper repair and that router error stay unexercised

Not done or unchecked
---------------------

- The jumper repair of the metal-only stage and the cause of the finish stage's DRT-0206 were not reached.
- The frozen figures of the sign-off count 2 cells added and 3 removed, which are tie cells with no connected pin in one of the two netlists; the figures cannot be 0 while the revision is set by spare ties (an own 'tool:' row in signoff/pending).
- The random-word search for the select nets is no proof; the sign-off's equivalence check is.
- The two synchronizer flops and the two read-path gates are outside scan.
