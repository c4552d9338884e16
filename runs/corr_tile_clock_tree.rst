corr_tile clock tree
====================

The first clock tree was built with the tool's own buffer choice, leaves of 8 sinks within 60 um and root buffers every 100 um. It picked ``sg13g2_buf_8`` for the root and the leaves, and added dummy loads to balance the branches::

   [INFO CTS-0050] Root buffer is sg13g2_buf_8.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_8.

The tree came to 1,025 ``sg13g2_buf_8`` and 380 dummy-load inverters, about 26,500 um2, and the tile stood at 60.5% after repair against the 58% target. The tile has 71 clock nets behind the five root gates and the 64 lag gates, so the tree is mostly small leaf groups and the size of each buffer counts more than their number.

Trees were then built on the same placed database with smaller buffers and without dummy loads. ``sg13g2_buf_4`` in the trunks with ``sg13g2_buf_2`` at the leaves, leaves within 200 um and trunk buffers every 200 um gave the smallest tree. It is also well balanced across the gated branches, since every register reaches the tile's ports through ``rst_n`` and so must lie within 0.3 ns of the mean arrival. Latencies on the first routed database, with extracted parasitics, by the gates in front of the registers:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - slow latency
     - fast latency
   * - on ``clk`` directly
     - 90
     - 2.34 to 2.43 ns
     - 0.96 to 0.99 ns
   * - delay line
     - 155
     - 2.28 to 2.39 ns
     - 0.90 to 0.93 ns
   * - auto and cross products, behind two gates
     - 1,664
     - 2.11 to 2.40 ns
     - 0.84 to 0.93 ns
   * - shift chains
     - 1,664
     - 2.07 to 2.42 ns
     - 0.77 to 0.94 ns

The means are 2.27 ns (slow) and 0.88 ns (fast), so the widest register is 0.20 ns from the mean. The option ``-balance_levels`` gave the same tree. The worst clock-pin slew at the typical corner is 146.5 ps at ``g_lag[26].u_lag.xy_out[3]``, which a trunk buffer drives directly, against the 150 ps that sign-off allows, and the next pins are under 130 ps.

After repair the tree still left the tile 0.14 points over. ``repair_timing -recover_power 100`` then sizes down cells off the critical paths, and a second setup pass restores the 0.3 ns margin, which saved 1,750 um2. Hold is repaired with buffers only (``hold_dont_use``), because the misses at the fast corner are tens of picoseconds and a ``sg13g2_buf_1`` costs less than half a ``sg13g2_dlygate4sd3_1``.

.. list-table::
   :header-rows: 1

   * - tree
     - tree area
     - utilization before repair
     - after repair
     - setup WNS (slow)
     - hold WNS (fast)
   * - tool's choice, ``buf_8``, dummy loads
     - 24,200 um2 and 2,300 um2 of loads
     - not read
     - 60.5%
     - 0.30 ns
     - 0.02 ns
   * - ``buf_2`` and ``buf_4``, 60 um leaves
     - 14,150 um2
     - 58.7%
     - not run
     - -0.52 ns before repair
     -
   * - ``buf_4`` only, 120 um leaves
     - 10,600 um2
     - 58.2%
     - not run
     - -0.30 ns before repair
     -
   * - ``buf_4`` trunks, ``buf_2`` leaves, 200 um
     - 9,080 um2
     - 58.0%
     - 58.1%
     - 0.30 ns
     - 0.02 ns
   * - the same with power recovery (kept)
     - 9,080 um2
     - 58.0%
     - 57.8%
     - 0.325 ns
     - 0.023 ns

Slack here is read with placement parasitics and propagated clocks, the setup at the slow corner and the hold at the fast one, with ``scan_en`` and ``scan_mode`` free while repairing. The shift mode had 28.3 ns of setup slack and the same hold. Clock-pin slew was read only with the flow's own extraction, and the port skew only with the flow's scripts, not yet by sign-off.
