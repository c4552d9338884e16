corr_tile lag count
===================

The lag count per tile was set from the first synthesis of the tile at LAGS = 32, the largest value that the specification accepts.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - of which flops
     - clock gates
   * - generic Yosys script, typical library, area mapping
     - 17,141
     - 3,573
     - 69
   * - the flow's synthesis (flow/synth.tcl), slow library, delay mapping, buffers excluded
     - 19,902
     - 3,573
     - 69
   * - the same, buffers included
     - 21,200
     - 3,573
     - 69

A lag costs about 530 cells in the generic count and about 620 in the flow's (52 accumulator flops, 52 shift-chain flops, five delay-line flops, and the decode, adders and chain selects). The generic count, 17,141, is 4.8% under the estimate of 18,000 and nearest to it at LAGS = 32. By the flow's count, 19,902, LAGS = 29 (about 18,040 cells) would come nearer.

LAGS stays at 32, because the specification's goal bench_macs_per_cycle of at least 768 needs 6 tiles x 32 lags x 4 products = 768 multiply-accumulates a cycle, and any smaller value misses it. The goal takes precedence over the size estimate, which is a plan figure and not a limit.

Not checked: the counts at other values of LAGS were estimated per lag, not synthesized.
