corr_tile sign-off of the routed tile
=====================================

``signoff run signoff/corr_tile.toml -j 4`` was run on the final database and GDS of the tile flow (after one eco round). It took about 16 minutes. Every check of the layout, the decks and timing passed, in both modes at all three corners. The figures of the timer agree with the flow's own reports to the picosecond, since both extract with the kit's nominal rules and scale the capacitance to the slow and fast corners in the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow report
     - limit
   * - setup slack, functional, slow
     - 0.360 ns
     - 0.360 ns
     - 0
   * - hold slack, functional, fast
     - 0.033 ns
     - 0.033 ns
     - 0
   * - setup slack, shift, slow
     - 28.514 ns
     - 28.514 ns
     - 0
   * - hold slack, shift, fast
     - 0.033 ns
     - 0.033 ns
     - 0
   * - port registers from the mean arrival
     - 0.200 ns
     - 0.20 ns on the first routing
     - 0.3 ns
   * - clock-pin slew, typical
     - 144 ps
     - 146.5 ps on the first routing
     - 150 ps
   * - utilization
     - 57.89%
     - 57.89%
     - 58%
   * - router violations, DRC and LVS
     - 0, 0, clean
     - 0
     - 0
   * - static drop
     - 0.065%
     - 0.28% (estimate at an activity of 0.2)
     - 1.5%

Two checks failed::

   FAIL  mutants      2 of 3 items passed, 934 s
           fail pending/*: nothing fails under the pending row corr_tile:mutants: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for corr_tile: run once with --record, and commit it

The mutant score itself passed (93% of all mutants and 70% of the control ones), and only the pending row, which the run found covering nothing, failed the check. That row has since been removed. The record check had no row to compare with.

The tile was then rebuilt by make from the committed scripts, and the run was repeated with ``--record``, which wrote the tile's figures to ``runs/signoff.csv``::

   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

On the rebuilt layout setup slack is 0.363 ns (functional, slow), hold slack 0.031 ns (fast, both modes), the port registers lie within 0.197 ns of the mean arrival and the worst clock-pin slew is 144.5 ps.

The clock-pin slew is the closest margin: 6 ps under the limit at ``g_lag[26].u_lag.xy_out[3]``, which a trunk buffer of the tree drives directly. The hold slack at the fast corner is the 30 ps margin of the repair, as intended. Density was not checked by the decks, and the power figure rests on an activity from a run without cell delays.
