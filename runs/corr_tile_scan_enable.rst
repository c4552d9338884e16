corr_tile scan enable tree
==========================

After the repair of the first placement, the design-rule report showed 3,545 scan enable pins with a slew of 17.87 ns against the library limit of 2.51 ns::

   g_lag[22].u_lag.yx_out[8]$_DFF_PN0_/SCE    2.51   17.87  -15.36 (VIOLATED)

The functional constraints hold ``scan_en`` and ``scan_mode`` at 0 by case analysis. ``repair_design`` leaves a constant net alone and ``buffer_ports`` skips an input under case analysis, so the stitched scan enable net and the test enables of the 69 clock gates stayed unbuffered.

The placement script now lifts the case analysis on both ports after reading the functional constraints. The sign-off modes still hold them, and the reports of the flow read the mode constraints unchanged. Repair then built a tree of 632 buffers for the scan enable net, and the report showed no slew, capacitance or fanout violation in either mode. The same change lets the later hold repair see the shift paths.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
     - cell area
     - utilization
     - slew violations
   * - scan ports under case analysis
     - 0.424 ns
     - 0.394 ns
     - 388,383 um2
     - 59.9%
     - 3,545
   * - scan ports free while optimising
     - 0.375 ns
     - 0.356 ns
     - 393,141 um2
     - 60.7%
     - 0

Placement rose to 60.7% of the 648,173 um2 core.
