corr_top compute skew: the tile take-back
=========================================

This record covers the third attempt at the compute skew across the hierarchy, which the released layout of run top_rebuild8 missed with 0.622 ns against 0.6 ns (run record corr_top_release). The first two attempts were the eco with two edit rounds (run top_rebuild8, 0.622 ns) and with three (run top_rebuild9, 0.744 ns).

Where the skew lay
------------------

A flat session like check-skew's (both netlists, the sign-off's parasitics, the func constraints, slow corner) listed the late clock arrival of each of the 25,331 sinks of run top_rebuild8. The top's registers and the SRAM clock pins spread over 4.153 to 4.433 ns. Each tile spreads 0.37 ns behind its pin, but the six tile pins stood 0.22 ns apart:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - tile
     - register clock arrival, top_rebuild8
     - top_rebuild10 (after the take-back)
   * - lsb0
     - 4.336 to 4.706 ns
     - 4.234 to 4.605 ns
   * - lsb1
     - 4.307 to 4.677 ns
     - 4.168 to 4.538 ns
   * - lsb2
     - 4.404 to 4.775 ns
     - 4.212 to 4.583 ns
   * - usb0
     - 4.181 to 4.552 ns
     - 4.180 to 4.550 ns
   * - usb1
     - 4.323 to 4.694 ns
     - 4.219 to 4.590 ns
   * - usb2
     - 4.239 to 4.610 ns
     - 4.239 to 4.610 ns

The expanded clock path of lsb2's latest register showed its pin behind seven trim buffers: three ``sg13g2_buf_2`` and one ``sg13g2_buf_8`` of the tree stage's trim, then three ``sg13g2_buf_8`` of the eco's trim, the last of which drives the pin. Both edit rounds had reckoned the tiles inside the trim's 0.45 ns window on pin loads, and after the full reroute the late tiles came out up to 0.17 ns later than reckoned. The trim can only delay, so each further edit round delayed the rest of the domain towards the latest tile and routed every net again, which is what made run top_rebuild9 worse.

The same session read the slack of every path across a tile edge: at least +1.93 ns of setup at the slow corner, and at least +0.258 ns of hold at the fast corner (lsb1's scan chain into lsb2). A tile pin may therefore move by a buffer's delay either way.

The take-back (commit e0a1d84)
------------------------------

The eco now has a round between the edit rounds and the repair round, with ``eco_rounds`` 4 in place of 3. On the extracted parasitics of the last edit round, a tile whose latest register lies more than 0.5 ns after the domain's earliest sink gives back buffers of its own trim chain: those whose input and output nets clock that pin alone, never the pin's driver. Of those, it takes the set whose delays come closest to the middle of the allowed range, between enough to bring the latest register into the 0.5 ns window and so much that the tile's earliest register would come before the domain's earliest. A buffer goes by joining its loads to its input net, so only the joined nets are routed again, and every other net keeps its wires and its parasitics. The eco's clean test now holds the skew to the 0.6 ns limit; the trim still aims at 0.45 ns.

Scratch trial
-------------

The eco of commit e0a1d84 with ``eco_rounds`` 2 was first run on the database at the start of run top_rebuild8's repair round, at 6 threads (run top_takeback_trial, not a make run). It gave back five buffers and rerouted four nets; the extraction after it read 0.455 ns with setup and hold unchanged, and after the repair round setup was +0.031 ns, fast hold +0.047 ns and the skew 0.456 ns.

Run top_rebuild10
-----------------

Run top_rebuild10 is ``make THREADS=8 top-final handoff top-routed-picture`` with the scripts of commit e0a1d84, from the route of run top_rebuild8, which the committed scripts repeat byte for byte (run clean_make2). Only the eco and the stages after it ran. Rounds 0 and 1 gave the same figures as in run top_rebuild8.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - round
     - figures on the extraction at its start (slow corner unless stated)
     - edits
   * - 0
     - setup -0.658 ns, fast hold +0.004 ns, skew 0.934 ns, slew 16, capacitance 26
     - clock repair, trim of 20 buffers, 41 outputs buffered; every net routed again
   * - 1
     - setup +0.095 ns, fast hold +0.010 ns, skew 0.639 ns
     - trim of 690 buffers, 5 outputs buffered; every net routed again
   * - 2
     - setup -0.323 ns, fast hold -0.012 ns, skew 0.621 ns
     - take-back of 5 buffers on lsb0 (0.107 ns reckoned), lsb1 (0.117 ns), lsb2 (two, 0.208 ns) and usb1 (0.112 ns); 4 nets routed again in 132 s
   * - 3
     - setup -0.323 ns, fast hold -0.012 ns, skew 0.455 ns
     - repair: setup by sizing with 0.1 ns of margin, hold; 213 nets routed again in 172 s
   * - 4
     - setup +0.045 ns, slow hold +0.153 ns, fast hold +0.047 ns, skew 0.457 ns, slew 0, capacitance 0
     - none, clean after 4 rounds

The take-back came out within 0.022 ns of its reckoning on each tile (lsb0 0.101, lsb1 0.139, lsb2 0.192, usb1 0.104 ns measured). The latest sink is now a register of usb2, which kept its chain, and the earliest is the same BIST register as before.

Sign-off and own checks
-----------------------

Run top_signoff10 is ``signoff run signoff/corr_top.toml -j 7 --record`` at commit e0a1d84's scripts on the layout of run top_rebuild10 (record written at commit 2a98ef5). It ended in SIGNOFF PASS with 30 checks passed (frozen, rebuilt, faults and record not applicable) in 1,099 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top_signoff10
     - top_signoff9 (layout of top_rebuild8)
   * - setup, slow
     - +0.045 ns
     - +0.059 ns
   * - hold, fast
     - +0.047 ns
     - +0.047 ns
   * - cell area, wire
     - 449,926 um2, 1.881 m
     - 450,044 um2, 1.881 m
   * - power, sign-off
     - 232.7 mW
     - 232.8 mW

The own checks on it (``make THREADS=4 own-checks``, 1,036 s) all pass: flat timing +0.045 ns setup at the slow corner and +0.022 ns hold at the fast corner, check-skew 0.457 ns slow (earliest 4.153 ns at a BIST register beside lane 2's SRAM, latest 4.610 ns at a register of usb2) and 0.266 ns fast, utilization 50.45% of the free area (449,926 of 891,803 um2) with 39.84 um channels, TopMetal2, power 5.88% idle and 31.39% partial of 384.3 mW, the scan shift through all fourteen chains, and both hand-off checks (LEF 0 mismatches, Liberty 0.001 ns). The pins of the hand-off LEF are the same as those of run top_rebuild8. Excerpts are in runs/excerpts/corr_top_signoff.txt and runs/excerpts/corr_top_own_checks.txt.

Run top_release4 is ``signoff run signoff/corr_top.toml -j 4 --release`` at commit 2a98ef5 on the same layout. It ended in SIGNOFF PASS with 31 checks and the record compared (16 of 16 figures), in 1,278 s beside the own checks and a clean-checkout make. Mutants: 29 of 30 and 17 of 20 (control), with the same survivors as run top_release3, each listed in the Glenwood-CORR verification, section Mutants out of reach. Coverage: 99.05% of lines and 99.21% of branches.

The row own:skew is removed from signoff/pending, which now holds no row.

Clean checkout
--------------

Run clean_make3 is ``make THREADS=6 signoff`` on a clean clone of commit 540aedd, whose scripts equal those of e0a1d84 and which holds the tile's and the top's thread counts at 8 whatever THREADS the command line gives. A first start at commit e0a1d84 was stopped within minutes, when it routed the tile at 6 threads: a variable on make's command line overrode the target-specific thread counts, and commit 540aedd makes them ``override`` assignments. The run shared the machine with runs top_rebuild10's sign-off, its release run and a CI trial for part of its time.

- Wall time 2:21:45 (8,506 s), at most 6.5 GB resident, exit status 0.
- ``signoff run`` of corr_tile: SIGNOFF PASS, 28 checks; of corr_top: SIGNOFF PASS, 30 checks (lock is not applicable in a clone outside the project's working tree).
- Own checks: all pass, with the same figures as on run top_rebuild10 (flat timing +0.022 ns, skew 0.457 ns, utilization 50.45%, power 5.88% and 31.39%, all fourteen scan chains, hand-off LEF 0 and Liberty 0.001 ns).
- The eco's rounds gave the same figures as run top_rebuild10, and the final database, netlist and DEF of the top and of the tile equal those of runs top_rebuild10 and tile_signoff7 byte for byte. The GDS and SPEF files of both levels differ only in their date records; this time the repair round's detailed route came out the same as well.
