corr_top and corr_tile sign-off and release
===========================================

The sign-off runs at the start of this record are on the layout of run top_rebuild7 (commit b634b73, the eco stage on the route of run top_rebuild3) and on the tile of run tile_signoff7 (commit dc36961). It then covers the hand-off views written again with early Liberty models, the two bench changes that followed the release runs' mutant survivors, the clean checkout that showed that the tree stage did not repeat, and the top made again with that fixed (run top_rebuild8), which is the released layout.

Sign-off in one run
-------------------

Run top_signoff8 is ``signoff run signoff/corr_top.toml -j 7 --record`` at commit 1760c0b. It ended in SIGNOFF PASS with 30 checks passed (frozen, rebuilt, faults and record not applicable) in 1,238 s. Its figures equal those of the two partial runs of run top_rebuild7, so the record in runs/signoff.csv did not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_signoff8
     - limit
   * - setup, slow, typical, fast
     - +0.091, +2.822, +3.181 ns
     - 0
   * - hold, slow, typical, fast
     - +0.144, +0.092, +0.046 ns
     - 0
   * - clock-pin slew, typical
     - 143.8 ps
     - 150 ps
   * - cclk and fclk port skew, slow
     - 0.138 and 0.102 ns
     - 0.5 and 0.6 ns
   * - static IR drop, VDD and VSS
     - 0.056% (0.677 mV)
     - 1.5%
   * - drc, lvs
     - pass, pass (52,046 instances, 21,774 nets, 286 ports compared)
     -

Hand-off views with early models
--------------------------------

The hand-off Liberty check failed on run top_rebuild7 with 0.097 ns against 0.05 ns. ``write_timing_model`` takes every clocked output arc from the latest arrival at the port, and ``HREADYOUT``, the AND of two registers, reaches the port 0.078 ns (rise) and 0.097 ns (fall) earlier by its shortest path at the slow corner. The hand-off session now writes ``corr_top_<corner>_early.lib`` beside each model, with every output table moved by the port's earliest less its latest arrival. Run handoff_early is ``make handoff`` at commit 382c353 on the same database, followed by ``make check-handoff``:

::

   CHECK handoff_lef PASS 0 0
   slow_1p08V_125C  HREADYOUT fclk rising_edge rise min (early)        1.5699   1.5704    -0.0005
   slow_1p08V_125C  HREADYOUT fclk rising_edge fall min (early)        1.4208   1.4211    -0.0003
   CHECK handoff_lib PASS 0.001 0.050

Every other output moves by less than 0.1 ps in the early model. The self-test gives the slow late model as the early one and fails with 0.097 ns.

Repeatability from a clean checkout
-----------------------------------

Run clean_make1 was ``make signoff`` on a clean clone of commit 1634044 at the pinned thread counts. The tile came out byte for byte as in run tile_signoff7, and the top's synthesis, floorplan and placement as in run top_rebuild3, but the tree stage did not:

::

   top_rebuild3  group_arrivals round 1: ... latest 4.300 ns at tile_out_of_reset\[5\]$_DFF_PN0_/CLK, ... 24 buffers taken back
   clean_make1   group_arrivals round 1: ... latest 4.349 ns at tile_out_of_reset\[0\]$_DFF_PN0_/CLK, ... 22 buffers taken back
   top_rebuild3  trim: 730 buffers
   clean_make1   trim: 733 buffers

The group trim places each delay buffer at the first pin of its site, and ``group_site`` and ``leaf_site`` sorted a site's pins by their object handles. A handle's text holds its memory address, which changes from run to run, so the buffers landed at other pins. The route that followed reached the eco stage at -0.902 ns slow, where run top_rebuild3's had +0.037 ns, and the run was stopped in the eco's second round (-0.752 ns). The layout of run top_rebuild7 can therefore not be made again from the committed scripts. The trim sites now take their pins in the order of their instance and pin names (commit f81b087), and the top was made again from its tree stage (run top_rebuild8) and from a clean checkout (run clean_make2).

Runs top_rebuild8 and top_rebuild9
----------------------------------

Run top_rebuild8 makes the top again with ``make top-final handoff`` at commit f81b087 and 8 threads, from the placement of run top_rebuild3, which the committed scripts repeat. The tree stage placed 725 trim buffers, and the flat skew that it reckoned on placement estimates was 0.485 ns. Global routing took 67 s without overflow, with +0.25 ns of setup and +0.02 ns of hold on its parasitics, and the detailed route ended with no marker. The tree, the global route and the eco's first round came out byte for byte the same in run clean_make2.

The extraction at the start of the eco gave -0.658 ns. Its worst path runs from ``u_bist.bist_on`` to ``u_timer.delay[5]`` through an ``sg13g2_nor2_1`` that drove 0.168 pF with a 2.1 ns edge, one of 16 slew and 26 capacitance misses that the first edit round repaired.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - round
     - top_rebuild8 (two edit rounds)
     - top_rebuild9 (three edit rounds)
   * - 0
     - setup -0.658 ns, fast hold +0.004 ns, skew 0.934 ns, slew 16, capacitance 26; trim of 20 buffers reckoned 0.449 ns
     - the same
   * - 1
     - setup +0.095 ns, fast hold +0.010 ns, skew 0.639 ns; trim of 690 buffers reckoned 0.450 ns (latest sink 4.628 ns)
     - the same
   * - 2
     - setup -0.323 ns, fast hold -0.012 ns, skew 0.621 ns; repair round (213 nets rerouted)
     - the same; trim of 738 buffers reckoned 0.450 ns (latest sink 4.774 ns)
   * - 3
     - setup +0.059 ns, slow hold +0.154 ns, fast hold +0.047 ns, skew 0.622 ns, slew 0, capacitance 0
     - setup -0.679 ns, fast hold -0.027 ns, skew 0.744 ns; stopped before its repair round

Each edit round reckons its trim before the new buffers are routed, and after the full reroute the tree came out 0.17 to 0.29 ns wider than reckoned, with the latest sink later each time. On run top_rebuild3's route the same rounds had come out within 0.11 ns, which is why run top_rebuild7 met the 0.6 ns limit. The third edit round made the skew worse, so the eco keeps two edit rounds (commit c1c12fd), and the layout of run top_rebuild8 is the released one, with the compute skew over its limit.

Release runs and the survivors
------------------------------

Run top_release1 (``--release`` at commit 1634044) ended in SIGNOFF PASS with 31 checks, the record compared (16 of 16 figures), in 906 s. Its mutant check passed with survivors on both levels, and each was traced by hand on a copy of the RTL, with a port-level test where one could show it:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - outcome
   * - top 113, bit 7 of the AHB stream index stuck at 1
     - frames still arrive, but the index ends a frame at 657 instead of 0 and the next header gets one ERROR. The settings run now reads STATUS after frame 0, and fails with the mutant (``expected 00000002 got 02910002``).
   * - tile 27, the delay-line gate's reset term inverted
     - the line clocks while it holds no valid sample, which shows only on the data of invalid samples. The tile bench now gives invalid samples random data in four kinds of step and models the stopped line, and random and corners fail with the mutant.
   * - top 7, 100, 103, 112; tile 3, 93, 95, 98, 99, 103, 108
     - no port-level run shows them: a level-count bit reached only after 2^27 edges (about 134 million cycles), clock-gate enables whose registers hold by their own logic, and registers that reload before anything reads them. Each is listed with its reason in the Glenwood-CORR verification, section Mutants out of reach.

Runs tile_release3 and top_release2 are the release runs again at commit 95f18a9, which carries both bench changes, the tile's at 3 jobs beside the top's at 4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - run
     - verdict
     - mutants, all and control
     - time
   * - tile_release3
     - SIGNOFF PASS, 29 checks
     - 29/30, 14/20 (28/30, 14/20 before)
     - 469 s
   * - top_release2
     - SIGNOFF PASS, 31 checks
     - 29/30, 17/20 (29/30, 16/20 before)
     - 1,398 s

The tile's control score stays at 14 of 20, since mutant 27 belongs to the draw of all mutants and the six control survivors are among those listed above. The top's drc ran with the tiles and SRAMs as black boxes, and the sign-off notes that density and the kit's extra rules were not run for a release of over 10,000 cells. The top's GDS holds no metal fill.

Sign-off of run top_rebuild8 and the clean checkout
---------------------------------------------------

Run top_signoff9 is ``signoff run signoff/corr_top.toml -j 6 --record`` at commit c1c12fd on the layout of run top_rebuild8. It ended in SIGNOFF PASS with 30 checks in 1,348 s, and wrote the new figures to runs/signoff.csv. Run top_release3, the release run on the same layout at commit 0157e80, ended in SIGNOFF PASS with 31 checks and the record compared (16 of 16 figures), in 607 s at 12 jobs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_signoff9
     - top_signoff8 (layout of top_rebuild7)
   * - setup, slow, typical, fast
     - +0.059, +2.935, +3.248 ns
     - +0.091, +2.822, +3.181 ns
   * - hold, slow, typical, fast
     - +0.154, +0.099, +0.047 ns
     - +0.144, +0.092, +0.046 ns
   * - clock-pin slew, typical
     - 121.1 ps
     - 143.8 ps
   * - cclk port skew, slow
     - 0.132 ns
     - 0.138 ns
   * - static IR drop
     - 0.062% (0.74 mV)
     - 0.056% (0.677 mV)
   * - cell area, wire
     - 450,044 um2, 1.881 m
     - 442,663 um2, 1.866 m

The own checks on it (``make own-checks``, 1,065 s) all pass but check-skew: flat timing +0.059 ns setup and +0.022 ns hold, utilization 50.46%, TopMetal2, power 5.89% idle and 31.41% partial of 384.4 mW, the scan shift through all fourteen chains, and both hand-off checks. check-skew reads 0.622 ns at the slow corner, from a BIST register beside lane 2's SRAM (4.153 ns) to a register of LSB tile 2 (4.775 ns), and 0.335 ns at the fast corner.

Run clean_make2 is ``make signoff`` on a clean clone of commit f81b087, whose scripts and settings equal those of c1c12fd, started beside runs top_rebuild8 and top_rebuild9 and their sign-off. It took 2:47:51 of wall time with at most 6.5 GB resident and ended with exit status 2, because check-skew failed; its sign-off runs ended in SIGNOFF PASS for corr_tile (28 checks; lock not applicable in a clone outside the project's working tree) and corr_top (30 checks), and every other own check passed. Its databases equal those of run top_rebuild8 byte for byte up to the start of the eco's repair round. The repair round's detailed route then differed from its second iteration on (1,288 markers against 1,283), and both ended clean; the sign-off figures differ by 13 fs of setup slack (0.058971 against 0.058958 ns) and 3 um of wire. The router's own thread scheduling is the only difference left between the two runs, and it was not pursued further.
