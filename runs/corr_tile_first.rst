corr_tile first placement
=========================

The first run took the tile from synthesis through detailed placement on a core sized for 58% utilization after scan replacement (1501 sites by 238 rows, 648,173 um2). The RTL then had four copies of the broadcast register (3,545 flops). Placement was timing driven and ran no setup repair.

Setup missed by 80 ps at the slow corner, and every failing endpoint was a recovery check on ``rst_n``. The reset net reaches all 3,545 flops, and the fanout repair had built its tree from ``sg13g2_buf_1`` only, nine levels deep. The first level drove 0.21 pF with a slew of 1.33 ns. Register paths had 1.1 ns of slack.

::

   3.000    3.000 ^ input external delay
   0.988    3.988 ^ fanout2045/X (sg13g2_buf_1)
   0.788    4.776 ^ fanout2044/X (sg13g2_buf_1)
   ...
   0.470    7.007 ^ fanout2003/X (sg13g2_buf_1)
  -0.345    6.930   library recovery time
            -0.080   slack (VIOLATED)

``repair_timing -setup`` was added after ``repair_design``. It sized up one buffer at the root of the reset tree and cleared the miss. Utilization stayed at 59.9%, above the 58% limit, which the outline record takes up.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - hold WNS
     - cell area
     - utilization
   * - first, no setup repair
     - -0.080 ns
     - -0.84 ns
     - 0.39 ns
     - 388,381 um2
     - 59.9%
   * - with ``repair_timing -setup``
     - 0.424 ns
     - 0
     - 0.394 ns
     - 388,383 um2
     - 59.9%

Both runs used an earlier form of the constraints (an input transition in place of a driving cell). The report of the second run also showed a slew of 17.9 ns on every scan enable pin, which the scan enable record takes up. Hold was read with ideal clocks only.
