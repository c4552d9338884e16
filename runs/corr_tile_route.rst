corr_tile routing and eco
=========================

Signals route on Metal2 to Metal4, with global-route adjustments of 0.65 on Metal2 and 0.15 on Metal3 and Metal4. Global routing left no overflow, and Metal2 carries most of the demand::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           62442         41660           66.72%             0 /  0 /  0
   Metal3          187818         45988           24.49%             0 /  0 /  0
   Metal4          151744         20933           13.79%             0 /  0 /  0

Detailed routing took 11 to 14 minutes on 4 threads and ended with no violation. Antenna repair after global routing put in two diodes, and the check after detailed routing found two more nets, which took four diodes and a second, shorter pass of the router. The whole stage takes about 20 minutes.

The first run repaired hold at the global-route stage as well as setup. On global-route parasitics 249 endpoints missed hold at the fast corner by up to 44 ps, mostly scan inputs, and repair put in 249 ``sg13g2_dlygate4sd3_1`` (4,070 um2). The tile then stood at 58.47%. On extracted parasitics, with those cells taken out again, only 7 endpoints missed and 55 more were inside the 30 ps margin, so the estimate had asked for four times the repair that the routed tile needs. The routing stage now repairs setup only, and hold is repaired in the eco stage on extracted wires.

The eco stage writes the routed database, extracts it in a separate session (``extract_parasitics`` drops the router's patches from the database in memory), reads the parasitics scaled to each corner, and repairs what is left. On the kept run it found the delay-line inputs (``dly_in_*``) short of hold at the fast corner, since their flops are clocked 0.19 ns after the mean arrival that the input budget counts from, and one fanout violation that three antenna diodes had made on ``net2025``::

   round 0: setup_slow 0.366 hold_slow 0.084 setup_fast 2.795 hold_fast -0.051 slew 0 capacitance 0 fanout 1
   round 1: setup_slow 0.365 hold_slow 0.081 setup_fast 2.794 hold_fast 0.031 slew 0 capacitance 0 fanout 0

One round put in 62 hold buffers and one fanout buffer and rerouted 121 nets. Cells that the round did not touch are locked during legalization, so the new cells take the place of fill. The router started with 368 spacing violations next to the new cells, where the neighbours' pin vias overhang the old fill, and cleared them in four iterations (about 4 minutes). The flow counts antenna diodes as fanout, which sign-off leaves out, so the fanout buffer was not needed for sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (slow)
     - hold WNS (fast)
     - cell area
     - utilization
     - router violations
   * - after the tree
     - 0.325 ns
     - 0.023 ns
     - 403,054 um2
     - 57.81%
     -
   * - routed, hold repaired at global route
     - 0.435 ns
     - -0.047 ns
     - 407,683 um2
     - 58.47%
     - 0
   * - routed, setup only at global route (kept)
     - 0.367 ns
     - -0.046 ns
     - 403,111 um2
     - 57.82%
     - 0
   * - after one eco round (final)
     - 0.363 ns
     - 0.031 ns
     - 403,568 um2
     - 57.88%
     - 0

Slack after the tree is read on placement parasitics, and after routing on extracted parasitics (the kit's nominal rules, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one). Shift mode has over 28 ns of setup slack at both stages and the same hold slack as the functional mode, because scan enable is free in both repairs. The static drop estimate of the final tile is 0.28%. Whether the slack and the port skew agree with sign-off is in the sign-off record.
