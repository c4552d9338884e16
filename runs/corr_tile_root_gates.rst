corr_tile root clock gates
==========================

The five root clock gates (delay line, auto and cross products, auto and cross halves of the shift chain) were left to the global placer at first. It put them 100 um east of the ``clk`` pin and 150 to 220 um into the core, next to the dump control that drives their enables. The clock would then run from the pin to the gates and back before any register, and a closed gate would not stop the wire between.

The floorplan script now finds the gates that the clock port drives and puts them in the second row above the pin, side by side and marked FIRM, before the grid and placement. The check script holds each of them within 30 um of the pin.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - cell area
     - utilization
     - placement overflow
     - static drop estimate
   * - gates placed freely
     - 0.599 ns
     - 0.349 ns
     - 394,884 um2
     - 56.6%
     - 0.145
     - 0.18%
   * - gates beside ``clk``
     - 0.300 ns
     - 0.376 ns
     - 395,262 um2
     - 56.7%
     - 0.007
     - 0.35%

Both runs used the same netlist, with the RTL that opens the gates during reset. The enables now travel from the dump control to the pin. The worst path in both runs is the reset recovery, and ``repair_timing`` found nothing under its margin of 0.3 ns in either. That path has moved by 0.3 to 0.6 ns between runs with small changes (runs table), so the difference is not put down to the gates. Next come ``rst_n`` into the enables of the lag gates (0.94 ns, since the gates open during reset), the accumulate and load paths from the broadcast copies (1.55 ns) and the scan output (1.86 ns). Slack was read with ideal clocks, and the clock tree stage was not run. The drop estimate assumes an input activity of 0.2 and ideal clocks.
