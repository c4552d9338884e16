corr_top BIST read data
=======================

The first placements of the top missed setup by up to 1.245 ns at the slow corner, and all but one of the failing endpoints were BIST read-data registers (up to 62 of the 64 bits of ``bist_a_dout`` and ``bist_b_dout``). The RTL then took each SRAM's read data straight into the 6-to-1 select of ``corr_bist`` and into a register at the east end of the spine.

The SRAM's clock to output is 5.63 ns at the slow corner with its load and the late derate, which leaves 1.3 ns for the select and for up to 1.1 mm of wire from the SRAMs at the ends of the spine. The placer had already put the registers in the middle of the spine (x from 1,157 to 1,641 um):

::

   5.633    5.633 ^ g_lane[0].u_sram.u_macro/B_DOUT[24] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.389    6.023 ^ _10839_/Y (sg13g2_nand2b_2)
   ...
   0.133    7.981 ^ u_bist.bist_b_dout[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  -0.335    6.940   library setup time
           -1.041   slack (VIOLATED)

No placement can close this path, so the RTL now registers each SRAM's BIST read data beside its pins before the select. The path from the macro then ends one register away, as the engine's read register does, and the select and the spine have a whole cycle. The BIST read latency grows by one cycle.

.. list-table::
   :header-rows: 1

   * - run
     - tile views
     - setup WNS
     - setup TNS
     - failing endpoints
   * - select after the macro pins
     - placeholder
     - -1.041 ns
     - -21.38 ns
     - 49, 48 of them BIST read data
   * - select after the macro pins
     - tile flow
     - -1.245 ns
     - -30.74 ns
     - 62, all BIST read data
   * - registered beside each SRAM
     - tile flow
     - -0.047 ns
     - -0.047 ns
     - 1, a level counter

Timing is with ideal clocks and placement parasitics. The hold of the new registers at the SRAM outputs, and the SRAM inputs' own hold, are left to the clock tree stage.
