Glenwood-CORR plan
==================

Glenwood-CORR is the lag correlator of a limb sounder's spectrometer chip, built as one hard macro in IHP SG13G2. It takes four 2-bit sample streams on the compute clock ``cclk`` (133.3 MHz), the X and Y polarizations of the lower (LSB) and upper (USB) sideband, one sample per stream per cycle. Each sideband feeds a chain of three copies of the hardened tile ``corr_tile``. The lag cells of a tile form XX, YY, XY and YX at 32 lags and sum them over steps of 256 cycles. Six read-modify-write engines add these step sums into 32-bit integration sums held in six two-port SRAMs, one for each tile. The fabric reads every finished integration as a frame through a 32-bit AHB-Lite slave on the fabric clock ``fclk`` (50 MHz).

Behaviour at the ports and registers is specified in the Glenwood-CORR interface, which is referred to here by section.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - unit
     - copies
     - clock
     - contents
   * - feeder
     - 2 (one a sideband)
     - cclk
     - port registers, alignment delays, blanking, level counters, broadcast register
   * - tile (``corr_tile``)
     - 6
     - cclk
     - delay line, 32 lag cells, shift chain, dump register, root clock gates
   * - read-modify-write engine
     - 6 (one a tile)
     - cclk
     - capture, address, read register, adder and write stage of one SRAM
   * - SRAM (``corr_sram``)
     - 6
     - cclk
     - RM_IHPSG13_2P_256x32_c2_bm_bist, two halves of 128 words
   * - integration timer
     - 1
     - cclk
     - step and integration counters, step_load, dump and pause windows, start and sync rules
   * - readout engine
     - 1
     - cclk
     - reads the finished half in the pause windows and builds the frame
   * - FIFO (``corr_fifo``)
     - 1
     - cclk and fclk
     - 16 words of 33 bits, Gray-coded pointers
   * - configuration transfer (``corr_cfg_xfer``)
     - 1
     - fclk and cclk
     - request and acknowledge handshake of CTRL, INT_STEPS and DELAY
   * - AHB-Lite slave (``corr_ahb``)
     - 1
     - fclk
     - registers, stream reader, interrupt
   * - BIST port
     - 1
     - cclk
     - port registers at the east edge, hand-over control, read data select

Sizes and widths
----------------

Throughput and lags
~~~~~~~~~~~~~~~~~~~

Each lag cell forms four products a cycle. The array therefore performs 6 tiles x 32 lags x 4 products = 768 multiply-accumulates a cycle, or 1.02e11 a second at 133.3 MHz. The sustained bench run measures this figure from the frames that it checks, and the goal is 768.

LAGS, in the package ``corr_pkg``, sets the lags of a tile. It may be chosen from 24 to 32 after the first synthesis, taking the largest value at which the tile stays near its estimate of 18,000 cells. The throughput goal can only be met with 32 lags, since 24 lags give 6 x 24 x 4 = 576. This revision sets LAGS to 32 and sizes the tile outline from the cells that 32 lags need. The Glenwood-CORR interface (96 lags a sideband, frames of 785 words) is written for 32, and a change of LAGS changes it too.

Widths
~~~~~~

A product of two samples is at most 9 in magnitude (Glenwood-CORR interface, Sample arithmetic). A step lasts 256 x 7.5 ns = 1.92 us. The longest integration of 1.6 s is 1.6 s / 1.92 us = 833,333 steps, and the shortest is 64 steps (122.9 us), which the readout budget sets.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - quantity
     - largest value
     - width
   * - step sum of a lag cell
     - 256 x 9 = 2,304
     - 13 bits, two's complement (up to 4,095)
   * - integration sum
     - 833,333 x 2,304 = 1.92e9, below 2^31 = 2.15e9
     - 32 bits, two's complement
   * - level count
     - 833,333 x 256 = 2.13e8, below 2^28 = 2.68e8
     - 28 bits, zero-extended to 32 in the frame
   * - steps in an integration
     - 833,333, below 2^20
     - 20 bits (INT_STEPS, header)
   * - frame sequence number
     - modulo 256
     - 8 bits

Data path
---------

Feeders
~~~~~~~

Each stream is sampled by a register at its west port and passes an alignment delay of d cycles (0 to 15, from DELAY) before the feeder output register. That register drives the delay-line input of tile 0 and, as the broadcast, all three tiles of the sideband. Each tile registers the broadcast at its edge, and the lag cells accumulate one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - stage
     - edge that captures port sample p(E)
   * - port register
     - E
   * - alignment delay (none when d is 0)
     - E + 1 to E + d
   * - feeder output register (blanking, valid)
     - E + 1 + d
   * - tile input register
     - E + 2 + d
   * - accumulate
     - E + 3 + d

The sample used at accumulate edge A is thus p(A - 3 - d). A new delay applies from the first accumulate edge of the integration that carries it. The feeder output register switches to the new delay tap at edge A - 2 for that first edge.

``tstb_blank`` marks the four port samples of the edge at which it is sampled. Because ``tstb_blank`` is registered at the east edge, its mark joins the samples at the head of the alignment delay, one stage after the port register. The mark is stored beside each sample and travels with it through the delay. A blanking pulse thus removes the samples taken during the pulse for any setting of DELAY. Applying the mark after the delay would invalidate the wrong samples whenever the X and Y delays of a sideband differ.

At the feeder output a sideband is valid when an integration is running, the sideband is enabled, and neither its X nor its Y sample carries a mark. One valid bit per sideband travels with x and y, and a product counts when the sideband was valid at both of its samples. An invalid sideband presents data 00 with valid 0, and nothing downstream toggles. The exact rule is in Glenwood-CORR interface, Compute timing.

The level counters count, for each stream and level code, the accumulate edges of the integration at which the sideband was valid and the sample of the stream had that code. They are aligned with the accumulate edges, and each count belongs to the integration that contains its edge. At the end of an integration the 16 counters are copied into a level-count copy, which the readout engine reads, and they restart from zero. Each counter is split into a lower 10-bit and an upper 18-bit half. A flag registered when the lower half reaches 1,022 stands for its carry, so the halves increment in parallel and no carry ripples through 28 bits. The copies stand with the feeders at the west end and the readout engine at the east end, so the read takes three cycles: the engine sends the count's index with the word's first pipeline stage, the feeder registers the index and then the word it selects, and the engine registers the word as it arrives, in the cycle before it is written to the FIFO.

Tiles
~~~~~

The delay line has one register a lag, carrying x, y and valid. Its first register is the input register of ``dly_in``, so the line crosses from one tile to the next through exactly one register, and lag j of tile t is lag 32 t + j of the sideband. The broadcast, ``step_load`` and ``cross_en`` are registered at the tile edge. Each broadcast stream feeds two of the four products at each of the 32 lags, 64 loads in all, so its input register is duplicated and kept through synthesis.

A lag cell decodes its four products from the broadcast and its delay-line tap and adds them to four 13-bit accumulators in one cycle. The accumulators sit behind a gated enable (valid product or step load). Every product is odd (1, 3 or 9 with its sign), so bit 0 of a sum is the parity of the step's valid products, the same for XX and YY and for XY and YX, and one flop of each pair holds it. At the last accumulate edge of a step the shift chain takes the sum of each accumulator, including the product of that edge, and the accumulator restarts at zero with no sample lost. The adder structure is chosen from placed timing. A ripple-carry adder is estimated at 5.7 ns of the 7.5 ns period with derate and uncertainty.

The shift chain has an auto half (XX of lags 0 to 31, then YY) and a cross half (XY, then YX), each of 64 words of 13 bits behind a separate root clock gate. The dump register presents one word a cycle for 128 cycles, auto half first, with ``dump_valid``. A half with no valid product in its step, or a cross half whose step had ``cross_en`` low, does not shift, keeps ``dump_valid`` low and presents 0.

``cross_en`` arrives with the broadcast sample that it applies to and is latched into the tile with ``step_load``. A cross half is dumped when its step had a valid cross product and ``cross_en`` is high in the ``step_load`` cycle. The cross half of a dumped step therefore follows the setting of that step, not the setting of the step in which it is dumped. This matters at the first step of an integration that changes the cross-product enable, when the last step of the previous integration is dumped under the new setting.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle
   * - ``step_load`` presented at the tile
     - c
   * - last accumulate edge of the step, shift chain loads
     - end of c + 1
   * - dump word i (0 to 127) on ``dump_data``
     - c + 3 + i
   * - capture of word i in the engine
     - end of c + 3 + i
   * - SRAM write of word i
     - at most 7 cycles after word i leaves the dump register

Step cycle n of step m is the cycle that begins at edge A(m) + n. Dump word i of step m leaves the tile in step cycle i of step m + 1.

Read-modify-write engines
~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine adds the dump of its tile into the integrating half of its SRAM. Word i of a step goes to address 128 x bank + i. Port A reads the old sum, port B writes the new one, and the 13-bit word is sign-extended to 32 bits. The pipeline has these stages:

#. capture of the dump word at the edge of the engine strip,
#. address and read enable to port A,
#. SRAM read,
#. read register beside the SRAM pins,
#. add,
#. write through port B.

These stages take 4 to 6 cycles, depending on which of them share a register, and the path from the dump register of the tile to the SRAM write must stay within 7 cycles. The engines use 5: the add takes one cycle from the read register to the write data register. Its low 13 bits are a Kogge-Stone carry prefix, and the 19 bits above are chosen from the runs of ones and zeros below each bit, also prefixes, with every join of both kept through synthesis, since ABC folded the plain add into a ripple of 30 cells, release 1.4's worst setup path. Each engine keeps its own copy of the dumped step's first flag and bank, one cycle behind the timer's. The timer changes both only at phase 252, three cycles before a dump window opens, so the copy holds the timer's value wherever it is used, and the timer's net no longer reaches the six engines' gate enables across the strip. Each address is visited once a step and visits to one address are 256 cycles apart, so the pipeline needs no forwarding. The read data goes straight into a register at the macro pins with no logic in between, because the clock-to-output of the macro is 5.4 ns at the slow corner.

The first-step flag and the bank belong to the dumped step. They are latched at the ``step_load`` of that step and held through its dump window one step later. For the dump of the first step of an integration the engine writes without reading, and a word with ``dump_valid`` low is written as zero. No clearing pass is needed. In later steps a word with ``dump_valid`` low adds zero and its read and write are skipped.

Integration timer
~~~~~~~~~~~~~~~~~

The timer counts the cycles of a step, the steps of an integration and the finished integrations (the frame sequence number). Steps are always 256 cycles long and the step grid starts 16 edges after a compute reset (Glenwood-CORR interface, Compute timing). The timer sends ``step_load`` to all six tiles in the same cycle through pipelines of equal depth, gives the engines the first-step flag and the bank, and opens the dump and pause windows.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - window
     - length
     - SRAM ports
   * - dump
     - at most 136 cycles from the start of the step
     - engines, port A read and port B write
   * - pause
     - at least 120 cycles, the rest of the step
     - readout engine, port A read

The dump window covers the 128 words, the engine latency of at most 7 cycles and one guard cycle, at most 136 cycles (1,020 ns, about 51 fclk cycles). The pause window then lasts at least 120 cycles (900 ns, 45 fclk cycles). The two windows do not overlap on port A.

The following rules set the start and end of integrations. The exact edges are in Glenwood-CORR interface, Compute timing.

Start
   With no integration running, an integration starts at the first boundary at least 32 cycles after the compute side receives run = 1, or after BIST ends. The lead of 32 cycles covers the longest feeder latency (3 + 15 = 18 cycles) and the distribution of the new settings.

End
   An integration ends after INT_STEPS steps, when the dump of its last step has been written. The halves then swap, the frame becomes readable and the integration-done event goes to the fabric. While run is 1 the next integration starts at the boundary that follows the last step, with no gap.

Settings
   A change of the sideband enables, the cross-product enable, INT_STEPS or the alignment delays takes effect at the next integration start, including a restart, and applies from its first sample. Clearing run takes effect at the end of the running integration, after which none starts. The feeders switch their delay taps and valid rule two edges ahead of the first accumulate edge, and ``cross_en`` travels with its sample into the tile. The last step of the old integration is dumped and written with the old settings, and the first step of the new one is accumulated with the new settings.

Sync
   A rising ``tstb_sync`` acts at the first boundary at least 32 cycles after the edge that samples it. If the running integration has integrated 64 steps or more, it ends there with its real step count and flag ``sync_end``, and the next integration starts. If it has integrated fewer than 64 steps, it restarts in the same half. Its steps, sums and level counts start from zero again, no frame is produced, the previous frame stays readable, and the frame that it finally produces carries flag ``restart``. A sync that acts at a boundary where the integration ends by count, or while no integration runs before that boundary, has no effect, also where an integration starts there.

The restart rule keeps any integration that swaps the halves at least 64 steps long, which the readout budget relies on. Without it, a sync a few steps after an integration end would end a short integration and reuse the half of the previous frame before that frame could be read.

Readout
-------

The readout engine reads the finished half of the six SRAMs through port A, in the pause windows only, and pushes the frame into the FIFO. The read registers of the engines pass the word of the lane being read from lane to lane along each row, like the BIST read data, so each row sends one 32-bit bus east. The lane is picked by a one-hot register beside each lane, loaded from the readout engine a cycle ahead, so that the pick's trip west and the word's trip east each have a cycle. The BIST read data are picked the same way. A frame holds the header, the 768 sums in SRAM and word order, and the 16 level counts (Glenwood-CORR interface, Compute timing). The FIFO word is 33 bits wide, and bit 32 tags the header.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - value
   * - pause window
     - at least 120 cycles = 900 ns = 45 fclk cycles
   * - fabric read rate
     - at most one STREAM word a fclk cycle
   * - FIFO depth
     - 16 words, which carry the reader into the next dump window
   * - words delivered a step
     - about 40, after the pointer synchronization delays
   * - frame
     - 785 words in about 20 steps (20 x 1.92 us = 38 us)
   * - time until the half of the frame is written again
     - at least 64 steps (64 x 1.92 us = 122.9 us)
   * - margin
     - about 3
   * - slowest reader that keeps all frames at 64 steps
     - 785 / 64 = 12.3 words a step, one word every 7.8 fclk cycles

The half that holds a frame is next written by the first dump of the integration after next. An integration stopped by a restart with run = 0 leaves its half to the next integration. The restart rule keeps that at least 64 steps after the frame becomes readable, also after a sync.

A frame that has not been pushed completely when its half is needed again is abandoned. Its remaining words are not pushed, STATUS shows the overrun and the index of the next stream word, and the next header carries ``overrun``. A frame cut off by a fabric reset is handled in the same way. A frame cut off by BIST is reported with flag ``bist`` (Glenwood-CORR interface, Compute timing).

The header tag realigns a reader after an overrun or a reset. A STREAM read that meets a header while the stream index is not 0 gets ERROR, leaves the header in the FIFO and sets the index to 0. A non-header word at index 0 gets ERROR and is discarded. A reader that restarts its frame at each ERROR resumes at the next header, and stale words of an abandoned frame cannot pass as part of a complete frame. A read waits only while a frame is in delivery and the FIFO is empty, which lasts at most one dump window, and otherwise ends with ERROR at once. The full table of STREAM outcomes is in Glenwood-CORR interface, AHB-Lite behaviour.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - macro
     - RM_IHPSG13_2P_256x32_c2_bm_bist, six instances behind the wrapper ``corr_sram``
   * - size
     - 702.83 x 136.97 um (96,267 um2)
   * - ports
     - two, both on ``cclk``. Port A reads (engine and readout), port B writes (engine)
   * - signal pins
     - bottom edge of the macro, Metal2, spread over its width
   * - supply pins
     - VDD!, VDDARRAY! and VSS! as vertical Metal4 stripes
   * - blockage
     - Metal1 to Metal4 over the whole macro
   * - A_DLY, B_DLY
     - tied to 1, as the datasheet requires
   * - clock-to-output
     - 5.4 ns at the slow corner
   * - hold on address, data and enables
     - about 1.0 ns at the slow corner and 0.37 ns at the fast corner

Only the address, data and enable pins that switch in functional mode need hold buffers, about 320 pins over the six macros. Those buffers are placed beside the macros in the engine strips. The data and bit mask of port A and the bit mask of port B are constant. MEN is low whenever a port is not in use.

BIST
~~~~

The ``bist_*`` inputs are registered at the east edge and drive the BIST pins of all six macros, and BIST_CLK is ``cclk``. The read data of the macro chosen by ``bist_sel`` passes a register beside the macro pins and an output register at the east edge. On the way each lane passes either its own register or the data from the lane west of it, so one 64-bit bus a row reaches the east end and not one a lane. Data read at port sample edge P is thus on ``bist_a_dout`` and ``bist_b_dout`` after edge P + 3.

The macro allows no operation in the cycle before and the cycle after BIST_EN changes. The hand-over follows this order:

#. The registered ``bist_en`` rises. The engines and the readout engine drive functional MEN low.
#. At least one cycle later BIST_EN reaches the macros. The BIST MEN inputs are held low in the first cycle with BIST_EN high.
#. The BIST port owns the macros.
#. The registered ``bist_en`` falls. The BIST MEN inputs are held low in the last cycle with BIST_EN high.
#. Functional MEN stays low for at least one cycle after BIST_EN falls.

An assertion in ``corr_sram`` checks that no MEN is high in the cycle before or after a change of BIST_EN. BIST aborts the running integration and the frame in delivery, and after it ends an integration starts by the start rule (Glenwood-CORR interface, BIST port).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - clock
     - port
     - func
     - shift
     - domain
   * - cclk
     - west
     - 7.5 ns
     - 40 ns
     - tiles, feeders, engines, SRAMs, timer, readout, FIFO write side, BIST port, compute sides of the crossings
   * - fclk
     - east
     - 20 ns
     - 40 ns
     - AHB-Lite slave, configuration registers, FIFO read side, fabric sides of the crossings

The two clocks are asynchronous in both modes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - setup uncertainty
     - 0.225 ns on cclk, 0.6 ns on fclk
   * - hold uncertainty
     - 0.05 ns on both
   * - on-chip variation
     - 5% early and late on cells and nets
   * - instances with a typical view only
     - 10% (none planned, the SRAM has slow, typical and fast views)
   * - setup corner
     - slow, 1.08 V, 125 C
   * - hold corners
     - slow, and fast (1.32 V, -40 C; the SRAM's fast view is at 1.32 V, -55 C, the only fast view that the kit gives of this SRAM)
   * - power corner
     - typical, 1.20 V, 25 C
   * - compute-domain skew
     - 0.6 ns between any two compute registers, tiles and top together, measured flat
   * - clock fanout
     - at most 8, clock gates included

Tile clock tree
~~~~~~~~~~~~~~~

The ``clk`` pin of the tile is near the middle of its spine-facing edge. The five root gates (delay line, auto products, cross products, auto half and cross half of the shift chain) are placed beside the pin, ahead of any clock buffering, so that a closed gate stops its whole subtree. The input registers, the dump register and the control registers hang from the ungated root. Below each gate the tree is built of ``sg13g2_buf_2`` with a fanout of at most 8 down to the lag-level gated enables and the registers, and a tree buffer whose registers see an edge over 0.18 ns at the slow corner on placement estimates takes a ``sg13g2_buf_4``. The tree balances the sinks below each gate but not the gates' branches against each other or against the ungated registers, which left the registers 0.399 ns apart in release 1.4. The tree stage therefore puts a ``sg13g2_buf_1`` in front of every subtree, or register, that ends more than 0.15 ns before the latest register, the highest such subtree first, in up to five rounds, and routing and fill then widen the spread by about 0.14 ns. The insertion delay of the tile is taken from a table that the tile flow writes beside its timing views at each corner: the earliest and latest register clock arrival after the ``clk`` pin, with the late derate, for edges of 0.02 to 0.7 ns at the pin. The views themselves give one figure for a sharp edge and without the derate, 0.2 to 0.25 ns short of what flat timing finds at the slow corner.

Top clock trees
~~~~~~~~~~~~~~~

The compute tree starts at the ``cclk`` pin on the west edge and runs east along the engine strip, with a root of its own for each half of the strip. It balances the six tile ``clk`` pins, counted with the insertion delay of the tile from its table at the edge that the top gives each pin, against the SRAM clock pins (A_CLK, B_CLK and both BIST_CLK pins of each macro) and the registers of the top, from the feeders at the west end to the strobe and BIST registers at the east end. This balance sets the flat skew of 0.6 ns. The tree is balanced on placement estimates, so the eco stage balances it again on the routed parasitics, by putting buffers in front of the early leaves and tile pins. Every driver of a tile clock pin is the strongest clock buffer (``sg13g2_buf_8``): behind the small buffers of the tree stage's trim the edge at the pin took 0.55 to 0.77 ns, and the tiles' registers were clocked 0.36 ns later than their views give (run record corr_top_rebuild). On run top_rebuild2 the eco still balanced the tiles on the views' single figures, and flat timing clocked the tiles' registers 0.23 ns later than the eco reckoned, for a flat skew of 0.799 ns; so the tree stage and the eco count each tile by the table at its pin's edge, and the eco counts all four clock pins of each SRAM, since the BIST clock pins, which have no timing check of their own, are not register clock pins to the timer and one of them was the domain's earliest sink. Those buffers are judged on pin loads until the next round's extraction, and on run top_rebuild8 the routed tile pins came out 0.22 ns apart, for a flat skew of 0.622 ns; so after its edit rounds the eco takes trim buffers back from in front of the late tile pins, on extracted parasitics, and reroutes only the joined nets (0.457 ns on run top_rebuild10, run record corr_top_take_back). The balance also sets the hold margin of the delay line between tiles, a register-to-register path through two tile pins, and the skew among the port registers at both ends of the spine, from whose mean arrival the port budgets count.

From release 1.5 the tile pins are balanced by one rule in the tree stage, in each edit round of the eco and in the finish stage. The window start ``s`` is set by the top's registers and SRAM clock pins, which it centres in a window as wide as the tile's own spread from its insertion table, or ends at the latest of them if they span more. Each tile pin has a driver of its own, sized from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` for an edge of 0.15 ns within 0.02 ns at the slow corner, so that every tile's insertion is read at the same edge. Whole ``sg13g2_buf_2`` buffers are added or taken back ahead of the driver, and the trim next to the driver is then sized (0.01 to 0.08 ns a size) to bring the tile's earliest register to ``s``. A pin within 25 ps of its target is left alone. The eco's skew trim moves only top leaves that start before ``s``, and the finish stage adds and sizes but removes nothing.

The fabric tree starts at the ``fclk`` pin on the east edge and stays within the east end of the engine strip, where the AHB-Lite slave, the configuration registers, the FIFO read side and the fabric synchronizers are placed.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - crossing
     - direction
     - scheme
   * - configuration (40 bits)
     - fclk to cclk
     - request and acknowledge handshake, data held in a holding register while a request is pending (``corr_cfg_xfer``)
   * - integration-done, overrun and BIST events
     - cclk to fclk
     - toggle, two-stage synchronizer, edge detect (``corr_event_sync``)
   * - running
     - cclk to fclk
     - level, two stages (``corr_sync``)
   * - delivering
     - cclk to fclk
     - level, rising after two stages, before the done event that leaves the readout with it, and falling after seven, once the write pointer of the last word is visible
   * - compute reset copy
     - cclk to fclk
     - two stages, asserted and released synchronously
   * - fabric reset copy
     - fclk to cclk
     - two stages, asserted and released synchronously
   * - FIFO write pointer
     - cclk to fclk
     - Gray code, four stages
   * - FIFO read pointer
     - fclk to cclk
     - Gray code, four stages
   * - FIFO storage
     - cclk to fclk
     - 16 x 33 flops written on cclk, read on fclk qualified by the synchronized write pointer
   * - BIST status (from release 1.4)
     - cclk to fclk
     - level, two stages (``corr_sync``)
   * - ``crst_n``, ``frst_n``
     - pin to its domain
     - asserted asynchronously, released by ``corr_rst_sync``

Each crossing path, from its launching register to the first register of the other domain, is bounded by ``set_max_delay 7.5`` with ``-ignore_clock_latency`` and has its hold check removed by ``set_false_path -hold``. The bound is shorter than either clock period, so a Gray pointer has at most one bit in flight. The handshake data and the FIFO storage settle long before the request or write pointer that qualifies them has passed its stages (at least 15 ns on cclk and 60 ns on fclk). The reset pins are bounded in the same way from the pin to their synchronizers. No crossing is covered by a clock group or a full false path.

Resets
------

Both resets are active low, asserted asynchronously and released through two-stage synchronizers in their domain. The tiles are released from one further register stage, asserted with the compute reset and released one cycle after it, and all six tiles leave reset in the same cycle. That stage has one register for each tile, placed beside the tile's reset pin, so that the recovery path into a tile does not start at the far end of the die. ``scan_mode`` holds every reset inactive, the tile reset stage included.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - reset
     - pin
     - minimum low time
     - a reset of this domain alone
   * - ``crst_n``
     - west
     - 8 fclk cycles (160 ns)
     - clears the whole compute domain. Through its fabric copy it clears the FIFO read side and the stream index, and STREAM reads get ERROR. The fabric registers keep their contents and are sent again when the copy falls. Sequence numbers restart at 0.
   * - ``frst_n``
     - east
     - 8 fclk cycles (160 ns)
     - returns the fabric registers to their reset values. Through its compute copy it clears the FIFO write side, the readout engine (the frame in delivery is cut off) and the compute side of the handshake. The running integration ends at its count, after the reset configuration (run = 0) has arrived.
   * - both
     - both
     - 8 fclk cycles (160 ns)
     - everything except the SRAM contents and the FIFO storage, which have no reset

The minimum length follows from the copy in the other domain. The fabric copy of the compute reset takes up to 3 fclk cycles to assert (two stages and the arrival phase), and then has to end a waiting STREAM read with the two-cycle ERROR response, 5 fclk cycles in all. The 8 cycles leave 3 cycles of margin. In the compute domain 160 ns is 21 cycles, against 3 cycles for the compute copy of a fabric reset and one to clear the FIFO write side, the readout engine and the handshake.

The fabric copy of the compute reset blocks FIFO pops and forces ERROR on STREAM reads. When ``crst_n`` falls it clears the write pointer at once, and the cleared pointer reaches the fabric through four stages, two more than the copy. Pops are therefore blocked before the fabric can see a cleared write pointer against an old read pointer, and a waiting read cannot complete with a stale word. The read pointer and the compute copy of a fabric reset are ordered in the same way. After either reset ends the fabric sends its whole configuration again and the FIFO restarts at a frame boundary. The outcome of each interrupted transfer is given in Glenwood-CORR interface, Resets.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - mode
     - clocks
     - case analysis
     - timing
   * - func
     - cclk 7.5 ns, fclk 20 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - setup at the slow corner, hold at the slow and fast corners
   * - shift
     - cclk 40 ns, fclk 40 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - setup at the slow corner, hold at the slow and fast corners

All flops are scan flops, and every flop is on a chain except the spare flops. A tile has four chains of about 900 flops on the tile scan ports, about 3,600 flops in all (160 in the delay line, 1,664 in the accumulators, 1,664 in the shift chain, and the input, dump and control registers). The top joins them into ten chains on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 52 22

   * - chain
     - clock
     - path
     - flops
   * - 0 to 3
     - cclk
     - tile chain c of LSB tiles 0, 1 and 2 in series, then compute registers of the top at the north-east end of the strip
     - about 2,812
   * - 4 to 7
     - cclk
     - tile chain c - 4 of USB tiles 0, 1 and 2 in series, then compute registers of the top at the south-east end of the strip
     - about 2,812
   * - 8
     - cclk
     - the other compute registers of the top
     - about 2,812
   * - 9
     - fclk
     - fabric registers of the top
     - from scan insertion

The top's compute registers are shared out so that the nine compute chains are equally long: each tile chain carries three quarters of a tile's flops (3 x 3,573 / 4, about 2,680), and chain 8 and the eight tile chains together carry the 3,869 compute registers of the top, so each chain ends with about (3,869 + 8 x 2,680) / 9 = 2,812 flops, and each tile chain takes 132 of the top's registers after its last tile. The placement stage stitches the top's registers by location in one path along the strip, north half westward and south half eastward, and gives the first and last stretches of that path to the tile chains, whose last tiles stand at the east end. A chain stays in one clock domain, and no chain ends on a register that takes data from the other domain, the first stage of a synchronizer or a register of qualified data such as the configuration that the compute side takes over (``u_cfg_xfer.cfg_c``), since in capture it may take a changing value. The placement stage keeps synchronizer first stages off the ends, and the finish stage after the eco moves the chain's latest other flop to the end where the chain still ends on qualified data. ``scan_mode`` holds all resets inactive and turns all clock gates on through their test enables, so that all flops shift. A load of the longest chain takes about 2,814 x 40 ns = 113 us.

Floorplan
---------

The top is a rectangle as wide as the two tile rows. The LSB tiles lie along the north edge and the USB tiles along the south edge. Each SRAM row lies 11.34 um from its tile row, with its pins facing inwards, and all of the top's own logic fills the one engine strip between the two SRAM rows. Samples enter on the west edge and tile 0 of each sideband is the westernmost. The delay line runs east.

.. code-block:: text

                                 north
   +----------------+----------------+----------------+
   | LSB tile 0 R0  | LSB tile 1 R0  | LSB tile 2 R0  |  975 um
   +----------------+----------------+----------------+
   |  SRAM 0 R0    ||   SRAM 1 R0    ||   SRAM 2 R0   |  137 um, pins down
   |                                                  |
   | feeders     engines 0 to 5, read and       FIFO  |  318 um engine strip
   |             BIST chains, timer, readout     AHB  |
   |                                                  |
   |  SRAM 3 MX    ||   SRAM 4 MX    ||   SRAM 5 MX   |  137 um, pins up
   +----------------+----------------+----------------+
   | USB tile 0 MX  | USB tile 1 MX  | USB tile 2 MX  |  975 um
   +----------------+----------------+----------------+
   west: samples, cclk, crst_n        east: fclk, AHB,
                                      strobes, BIST, scan

Each SRAM is centred on its tile. The lane engines of the LSB tiles lie along the north edge of the strip, beside the pins of their SRAMs, and those of the USB tiles along the south edge. The feeders sit at the west end beside the sample pins, and the AHB-Lite slave, the FIFO and the BIST port at the east end beside theirs. The timer and the readout serve both sidebands from inside the strip, so none of their nets has to pass an SRAM row.

Only the tiles' spine pins and the delay-line inputs of tile 0 cross an SRAM row. The spine pins leave the tile's spine-facing edge, run along the 11.34 um space between tile row and SRAM row, which is kept clear of cells, or over the SRAM on Metal5, and come down through the gap under the nearest tile channel or through the end of the row. Each tile has 34 such pins (clock, reset, broadcast, ``step_load``, ``cross_en``, dump bus and scan), so about 100 nets cross each row. The five delay-line inputs of tile 0 come from the feeder through the west end of the row and reach their Metal3 pins on the tile's west edge, at the core edge, through the 20.16 um margin west of the core, where the ring holds only TopMetal1 and TopMetal2. The gaps and row ends offer 161 um, or 672 tracks on Metal2 and Metal4, to each row. The flow counts the nets across each row after placement and holds them to half of those tracks.

Sizes
~~~~~

The architecture's first estimate was a tile of about 730 x 900 um, strips of about 160 um together and a die of about 2,310 x 2,300 um. The sizes below are derived from the synthesis and routing of each level and replace that estimate. The outlines of both levels are die-area goals of the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - derivation
     - size
   * - tile cells after scan replacement
     - 3,573 scan flops, 69 clock gates and the logic of the flow's synthesis
     - 377,544 um2
   * - tile cells placed
     - plus 4.7% of fanout and port buffers (fanout limit of 8 on the reset, scan enable and broadcast copies)
     - about 395,000 um2
   * - tile core
     - 395,000 / 0.57, one point under the 58% target
     - 693,000 um2
   * - tile width
     - 1,501 sites (720.48 um) and 4.8 um margins, so that three tiles and two channels span the SRAM row
     - 730.08 um
   * - tile height
     - 693,000 / 720.48 = 962 um, rounded to 256 rows and a margin row at each edge
     - 975.24 um
   * - core width
     - 3 x 730.08 + 2 x 39.84, the two tile rows
     - 2,269.92 um
   * - gap between SRAMs
     - tile pitch 769.92 - 702.83, under each tile channel
     - 67.09 um
   * - top cells, routed
     - the frozen netlist after scan, tree, repair and hold buffers (run top_eco)
     - 460,375 um2
   * - free area of the top
     - 460,375 / 0.52 at the 52% target
     - about 885,000 um2
   * - engine strip
     - 885,000 less the tile channels, the row ends and gaps and the space between tile and SRAM rows, over 2,269.92 um, rounded to rows; from release 1.5 one row more, since release 1.5's routed cells took 54.20% of the free area beside a strip of 306.18 um and four rows more bring them to about 52%; four rows more again since release 1.5, for the diodes beside the macro pins (about 14,000 um2), which would have put release 1.5's routed cells at about 54.5%
     - 336.42 um (317.52 um up to release 1.4, 321.30 um in release 1.5)
   * - die width
     - 2,269.92 + 2 x 20.16 for the ring
     - 2,310.24 um
   * - die height
     - a core of 2 x 975.24 + 2 x 136.97 + 2 x 11.34 + 317.52, rounded up to 679 rows (2,566.62 um), from 22.68 um (the first row above the 20.16 um ring) to 20.16 um below the top edge; one row more from release 1.5 (680 rows)
     - 2,609.46 um (2,613.24 um in release 1.5, 2,628.36 um since, 684 rows)

The die is 6,028,479 um2 up to release 1.4, 6,037,212 um2 in release 1.5 and 6,072,137 um2 since, under the specification's 6,075,000 um2. The free area that the tiles, the SRAMs and their halos of 3.78 um leave is 891,803 um2 up to release 1.4 and 900,383 um2 from release 1.5, of which the tile channels, the SRAM row ends and gaps and the space between tile and SRAM rows are kept clear of cells. The top's own logic came out at 12,694 cells in the flow's synthesis of run top_rebuild3 (13,669 with buffers, 4,119 flops), against the estimate of 9,000. An area-oriented generic synthesis of the same RTL gave 9,823 cells, so part of the difference is the flow's delay-oriented mapping. The rest is register-heavy logic that the estimate left out: the two level-count copies (896 flops), the BIST read registers beside the SRAMs (384 flops) and the FIFO's 528 storage flops.

Earlier floorplans put a centre strip for the timer, readout and FIFO between two SRAM rows, with an engine strip on each side. That made 600 to 800 nets cross each SRAM row, and the core had to reach 201.6 um past the tile rows at both ends to route them, which left the top's cells at 23% of the free area (run records corr_top_spine_ends and corr_top_route). A trial with the SRAM rows back to back between two engine strips still left over 500 nets crossing the rows and 8,266 gcells of global-route overflow, because the timer, readout and BIST serve both strips (run record corr_top_floorplan).

Channels and gaps
~~~~~~~~~~~~~~~~~

Channels between neighbouring tiles are at most 40 um wide, and the delay-line pins of the two tiles face each other across them. The SRAMs are centred under their tiles, and the 67 um gaps between them line up with the tile channels. The tiles' spine pins reach the engine strip through these gaps and through the 13.6 um ends of the SRAM rows, which are kept clear of logic for them.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - level and edge
     - pins
     - layer
   * - top, west
     - samples, ``cclk``, ``crst_n``
     - Metal3
   * - top, east
     - AHB-Lite, ``fclk``, ``frst_n``, ``tstb_sync``, ``tstb_blank``, ``irq``, BIST port, scan ports (about 270 pins)
     - Metal3
   * - tile, spine-facing edge
     - ``clk`` near the middle, ``rst_n``, broadcast, ``step_load``, ``cross_en``, dump bus, scan ports
     - Metal2
   * - tile, west
     - ``dly_in_*``, near the spine-facing corner
     - Metal3
   * - tile, east
     - ``dly_out_*``, near the spine-facing corner
     - Metal3

The top-level pins lie within the height of the engine strip on their edge, so that no signal of the top runs over a tile. The spine-facing edge is south in the tile view. In the mirrored USB tiles that edge faces north, and west and east are kept.

Layers and routing
~~~~~~~~~~~~~~~~~~

Metal1, Metal3 and Metal5 run horizontally, and Metal2, Metal4 and TopMetal1 vertically. TopMetal2 runs horizontally.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - signal routing
     - supply
     - restrictions
   * - ``corr_tile``
     - Metal1 to Metal4
     - Metal1 rails, Metal4 and Metal5 straps, supply pins on Metal5
     - Metal5 carries only the supply
   * - ``corr_top``
     - Metal1 to Metal5
     - TopMetal1 and TopMetal2, Metal5 straps over the SRAMs
     - no signal over a tile. Over an SRAM only east to west on Metal5

The SRAMs block Metal1 to Metal4, so top-level signals cross them only east to west on Metal5, and the tiles' spine pins come down through the gaps and the ends of the SRAM rows.

Tile port budgets
-----------------

The tile is hardened separately, and its ports carry budgets derived from the top floorplan. They count from the mean clock arrival at the tile's port registers, as at the top. Each input is captured by a register at the tile edge and each output leaves from a register, so the inside of every path is a wire and at most a buffer. The minimum external delay is 0 ns everywhere, and 7.275 ns of the 7.5 ns period is left after uncertainty. Inputs are driven by ``sg13g2_buf_4``, and the views are written without that driving cell.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 50

   * - port group
     - dir
     - external delay
     - reason
   * - ``bc_x``, ``bc_y``, ``bc_valid``, ``step_load``, ``cross_en``
     - in
     - 3.0 ns
     - From the feeder or timer register to the farthest tile pin is up to 2.2 mm. With ``sg13g2_buf_8`` repeaters every 440 um (about 0.19 ns a stage at the slow corner) and 0.6 ns of clock-to-output that is 1.6 ns, 1.7 ns with derate, and 2.3 ns with 0.6 ns of skew. The rest is kept for detours and the fanout to three tiles, and the tile keeps 4.275 ns.
   * - ``rst_n``
     - in
     - 3.0 ns
     - The tile reset register is no farther than the timer. The recovery tree over about 3,600 flops takes about 3.5 ns of the 4.275 ns left inside.
   * - ``dly_in_*``
     - in
     - 4.0 ns
     - Each tile keeps 3.275 ns for its own side of the delay line, which leaves 7.275 - 2 x 3.275 = 0.725 ns for the 40 um channel (about 0.05 ns) and the clock skew between neighbours.
   * - ``dly_out_*``
     - out
     - 4.0 ns, 15 fF
     - the same path seen from the other tile
   * - ``dump_data``, ``dump_valid``
     - out
     - 3.0 ns, 40 fF
     - From the tile's spine edge along the space beside the SRAM row and down the nearest gap to the engine's capture register, at most about 0.9 mm: about 0.7 ns of buffered wire, 0.4 ns of setup and 0.6 ns of skew, with the rest kept for the engine. The budget was set for the earlier floorplan, where the path ran straight across the strip, and the routed tops of runs top_rebuild8 and top_rebuild10 meet it.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.0 ns in func, 10 ns in shift
     - In func the scan data arcs are timed whatever ``scan_en`` holds, so the chain from tile to tile is split like the delay line. In shift they get 10 ns of the 40 ns clock.
   * - ``scan_en``, ``scan_mode``
     - in
     - none
     - constant in each mode by case analysis
   * - ``clk``
     - in
     - none
     - insertion delay from the tile's insertion table at the edge that the top gives the pin

The delay-line budgets count only the register beyond the far pin and the channel. Because the same tile sits on both sides of that path, its routes between pin and register on both edges must stay short, and the flat timing of the top checks the whole path. Its hold margin depends on the difference in clock arrival between the tiles, which the top-level tree holds within the flat skew.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - path
     - budget
     - plan
   * - accumulate
     - decode, 13-bit add and gated enable in 7.5 ns
     - ripple carry estimated at 5.7 ns with derate and uncertainty, adder chosen from placed timing
   * - SRAM read
     - 7.5 - 5.4 x 1.05 - 0.225 = 1.6 ns left
     - register beside the pins, no logic between
   * - SRAM inputs, hold
     - about 1.0 ns at the slow corner, 0.37 ns at the fast corner
     - hold buffers beside the macros on about 320 pins
   * - broadcast
     - one cycle from the feeder register to the farthest tile (2.2 mm)
     - 3.0 ns tile input budget, duplicated input register for the 64 loads
   * - delay line between tiles
     - 4.0 ns external delay each way: 3.275 ns inside each tile, 0.725 ns for the channel and the skew between neighbours
     - register at both pins, hold from the balanced tile clocks
   * - dump to SRAM write
     - at most 7 cycles
     - 4 to 6 cycles
   * - crossings
     - 7.5 ns, no hold check
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
   * - top ports
     - samples 3.0 ns, strobes 3.4 ns, AHB-Lite 10 ns in and 9 ns out, BIST 3.0 ns, ``irq`` 9 ns, scan 2.0 ns in func and 10 ns in shift
     - Glenwood-CORR interface, Top-level ports

Hold is repaired to a margin above zero on the flow's parasitics, which hold the fill as grounded metal: 0.06 ns in the tile and 0.05 ns at the top, at the fast corner. The sign-off extracts without fill and found the tile's hold 0.03 ns lower than the flow did (release 1.2), so the tile's margin leaves at least 0.01 ns at sign-off, the least that the plan accepts. The release 1.3 tile has +0.055 ns on the flow's parasitics and +0.037 ns at sign-off.

The compute skew across the hierarchy is budgeted at 0.6 ns. Release 1.3 has 0.595 ns at the slow corner over 25,331 sinks, with the fill, from the BIST port register ``u_bist.mem_b_addr[4]`` at 4.109 ns to ``u_tile_lsb0/g_lag[6].u_lag.yy_out[0]`` at 4.704 ns. Inside every tile the registers span 0.399 ns behind the ``clk`` pin (the tile views' insertion table gives 2.189 to 2.588 ns for a sharp edge, and flat timing agrees with it within 1 ps), so 0.399 ns is the tile's own tree and the other 0.196 ns is the top's tree, by which the earliest register of ``u_tile_lsb0`` follows the top's earliest sink. The figures come from flat timing of release 1.3 with the fill: ``make check-skew`` for the span, and for the rest one listing of the arrival at every sink and tile pin, made by a scratch script on the same sessions that the project does not keep. Release 1.4 keeps the span (0.595 ns, ``make check-skew`` on its build), since its change touches no compute clock net.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - sinks
     - arrival at the pin (ns)
     - transition (ns)
     - insertion by the table (ns)
     - register clocks (ns)
   * - ``u_tile_lsb0``
     - 2.003
     - 0.222
     - 2.302 to 2.701
     - 4.305 to 4.704
   * - ``u_tile_lsb1``
     - 1.878
     - 0.207
     - 2.295 to 2.694
     - 4.173 to 4.573
   * - ``u_tile_lsb2``
     - 1.899
     - 0.240
     - 2.310 to 2.709
     - 4.209 to 4.608
   * - ``u_tile_usb0``
     - 1.888
     - 0.213
     - 2.298 to 2.697
     - 4.186 to 4.585
   * - ``u_tile_usb1``
     - 1.921
     - 0.157
     - 2.271 to 2.670
     - 4.193 to 4.592
   * - ``u_tile_usb2``
     - 2.042
     - 0.134
     - 2.258 to 2.658
     - 4.301 to 4.700
   * - top registers (3,869)
     -
     -
     -
     - 4.109 to 4.404
   * - SRAM clock pins (24)
     -
     -
     -
     - 4.227 to 4.314

The top's tree balances each tile pin by the middle of its insertion against the mean arrival of the register groups, and the later trims look only at a tile's earliest and latest register. The six tile windows therefore start over 0.131 ns (4.174 to 4.305 ns), all after the top's earliest register. The pin transitions (0.134 to 0.240 ns) move the insertion by 0.052 ns, and the finish stage's trims before four tile pins are ``sg13g2_buf_2`` stages of about 0.12 ns where the pins needed 0.014 to 0.073 ns (``u_tile_usb2`` took two and ends 4 ps before the latest sink). For the next full rebuild, release 1.5, the plan set out the following to bring the skew towards the tile's own 0.399 ns, about 0.18 ns of margin; the rules that release 1.5 builds are those of Tile clock tree and Top clock trees:

- Each tile pin is balanced to one window start ``s`` less the table's earliest insertion at that pin's transition, with ``s`` between 4.005 and 4.109 ns on release 1.3, in place of the mean insertion.
- The transition at every tile pin is held to 0.15 ns within 0.02 ns at the slow corner, which keeps the insertion differences within 0.02 ns.
- Trims before tile pins use steps of 0.05 ns or less, and a pin within half a step of its target gets none.
- The top's registers and the SRAM clock pins are kept inside the tile window, from ``s`` to ``s`` + 0.399 ns. The 181 top registers before 4.150 ns, BIST port registers first, set the lower bound of ``s``.
- A later tile rebuild that balances the tile's gated branches to 0.30 ns would lower the floor to about 0.30 ns.

Power
-----

Clock gating
~~~~~~~~~~~~

All clock gates are instances of ``corr_clock_gate`` (``sg13g2_slgcp_1``), with the test enable on ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 36 28

   * - gate
     - level
     - enabled
     - clocks
   * - delay line
     - tile root
     - while a valid sample is in the delay line of the tile or at ``dly_in``
     - 160 delay registers
   * - auto products
     - tile root
     - while a valid product can occur, or at step load
     - XX and YY accumulators
   * - cross products
     - tile root
     - as the auto products, and only with ``cross_en``
     - XY and YX accumulators
   * - shift chain, auto half
     - tile root
     - while the auto half loads or shifts
     - 832 flops
   * - shift chain, cross half
     - tile root
     - while the cross half loads or shifts
     - 832 flops
   * - lag cell
     - below a root gate
     - valid product at that lag, or step load
     - accumulators of the lag
   * - engines
     - top
     - in the dump window
     - engine registers
   * - FIFO storage
     - top
     - on a write
     - 16 x 33 flops
   * - BIST registers
     - top
     - while ``bist_en`` is high
     - BIST port registers
   * - level-count copy
     - top
     - in the cycle of the copy
     - 16 x 28 flops

When cross products are disabled the operands of the XY and YX decode are held at zero. The cross decode and adders then stay still while the broadcast toggles.

Targets
~~~~~~~

Standard-cell power at idle must be at most 15% of full load, and at partial load (one sideband, autocorrelations only) at most 40%. The three figures are taken at the typical corner with activity from the bench runs idle, partial and sustained.

Idle means that all samples are blanked while ``cclk`` runs. The root gates close once the delay lines hold no valid sample and the last dump has shifted out, which leaves the ungated registers of each tile, the timer, the feeder port registers and the ungated top-level registers running. The estimate is about 10%.

At partial load an active tile clocks its delay line every cycle, its auto accumulators every cycle and a shift chain half during the 129 cycles of load and shift. Counted in flop clocks a cycle, a tile at full load has 160 + 1,664 + 1,664 x 129 / 256 = 2,660. An active tile at partial load has 160 + 832 + 838 = 1,830 (69%) with one gate for the whole shift chain, and 160 + 832 + 419 = 1,411 (53%) with the chain split. The review of the plan (Glenwood-CORR design review, finding 10) estimated partial load at 41 to 42% of full load with an ungated shift chain and about 2,700 ungated top flops, so both the split chain and the top's gated groups are needed to stay below 40%.

Power grid
~~~~~~~~~~

The static IR-drop limit of 3% on each rail is shared as 1.5% in the tile and 1.5% at the top (18 mV each at 1.20 V), because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - grid
   * - ``corr_tile``
     - Metal1 rails along the rows. Vertical Metal4 straps join the rails to horizontal Metal5 straps, which are the supply pins of the tile. The strap pitch is set from the power of the sustained run to meet 1.5%.
   * - ``corr_top``
     - Metal1 rails in the strips. Vertical TopMetal1 straps, 4 um wide and 24.06 um apart, alternating VDD and VSS, run over the whole die and join the tiles' Metal5 straps as a macro grid and the strips' rails through the via stack. Over each tile they run in the channels that the tile's TopMetal1 fill leaves for them (see Metal fill). Horizontal TopMetal2 straps at a pitch of 50.4 um lie over the strips and the SRAM rows and stop at the tiles, whose own TopMetal2 fill covers them. Over each SRAM, horizontal Metal5 straps cross its Metal4 supply pins (VDD! and VDDARRAY! to the core supply, VSS! to ground) and join TopMetal1 above.

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for more than 50 um (TM2.bR), in straps and rings alike, and the spacing is measured on the final layout.

Metal fill
~~~~~~~~~~

Each level is filled to the kit's density rules in its own GDS, and the fill is part of the final database. The flow's extraction, and with it the eco stage, the timing views of the tile, flat timing, the skew and power checks and the hand-off views, sees the fill. The sign-off command extracts the final database afresh with OpenRCX, which reads no fill, so its timing is that of the layout without fill (see Metal fill in the Glenwood-CORR integration notes and the open items of the README). The kit's density rules ask 35 to 60% of every metal from Metal1 to Metal5 over the whole layout and 25 to 75% in every window of 800 x 800 um, 25 to 70% of TopMetal1 and TopMetal2, 35 to 55% of Activ and 15% of GatPoly. A routed tile draws only about 10% of Metal2 to Metal5 and no TopMetal at all, so fill is needed on every metal of both levels.

``flow/fill.py`` computes the fill of a routed layout from its stream. A piece of metal fill is the free part of one cell of a lattice, so no piece is wider than the cell and neighbouring pieces keep the lattice's gap. The lattice is 4.0 um on a pitch of 4.5 um on Metal1 to Metal5 (3.2 um on Metal4 and 3.0 um on Metal5, whose routing is sparse, to stay under 60%) and 10 um on 13 um on TopMetal1 and TopMetal2. Fill keeps the kit's minimum space to drawn metal (0.42 um, 3 um on TopMetal), and pieces narrower than the kit's minimum fill width (1 um, 5 um on TopMetal) are dropped.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - keep-out
     - reason
   * - 1 um of space to a clock wire on its own layer, and its footprint grown by 0.5 um on the layers above and below it
     - limits the capacitance that fill adds to the clock trees, and with it the change in insertion delay and skew
   * - each signal pin grown by 1.5 um on its layer
     - the wire that reaches the pin from outside the level, within its one track of clearance in the abstract
   * - 1 um inside the outline
     - fill of the two levels never meets at a tile edge
   * - at the tile, TopMetal1 channels 4 um either side of each column of the top's grid (lower edge 12.0 um in the tile's frame, pitch 24.06 um, width 4 um)
     - the top's supply columns cross the tiles. The pitch divides the tile pitch of a row (769.92 um = 32 x 24.06 um), so the columns stand at the same place in all three tiles of a row, and the tile's obstruction on TopMetal1 leaves the channels open. The top's grid takes the offset of its columns from the tiles' placement and stops if two tiles disagree
   * - at the tile, TopMetal2 bands 4 um either side of each Metal5 supply strap
     - the top's grid refuses a tile whose supply pins lie wholly under obstructions (PDN-0006). The top's TopMetal2 straps stop at the tiles, whose TopMetal2 is filled all over but for these bands
   * - at the top, the tiles on every layer, and the SRAMs on Metal1 to Metal4
     - each tile holds its own fill. The SRAMs use Metal1 to Metal4, and the top fills Metal5 and TopMetal over them
   * - Activ fill at the top, 1.5 um from every cell and macro outline
     - covers the kit's spaces of Activ fill to Activ, GatPoly, contacts and n-wells. The rows are filled with filler cells, so Activ fill lies only in the edge band, the halos and the spaces beside the macros

Extraction (OpenRCX) reads no fill shapes, so the eco stage's extraction of each round, and with it the final parasitics, adds the fill that the round's layout would get as grounded wires of ``VSS``. Grounded fill gives somewhat more capacitance than the floating fill that it stands for, so the timing of both levels is judged on the pessimistic side. Every eco round is judged on these parasitics, and the last round's fill goes into the final database. The Activ fill of the top is added to the stream alone, since the database has no Activ layer and extraction no front-end layers.

The tile's rows hold no room for Activ fill, and with plain filler its Activ density was 35.08% (release 1.2), against the kit's minimum of 35%. The plan asks at least one point of margin, 36%. Filler cells carry Activ themselves (``sg13g2_fill_8`` 37% of its area) and a decap cell carries more (``sg13g2_decap_8`` 50%). So the route stage of the tile puts up to two ``sg13g2_decap_8`` cells into every run of filler that is nine sites or longer, with a one-site filler on either side, since the decap's Metal1 reaches its cell edge and would break M1.b beside a cell whose pins lie near its edge. The decaps go in before the detailed route, so the router keeps clear of them, and they stay fixed through the eco, which takes out and puts back only the plain filler around them. Their leakage is about 0.8 nW each at the typical corner.

Spare cells
-----------

Both levels carry spare cells, so that a fault found late or a late change of the specification can be mended by a change of metal alone. The spares are placed in clusters along the data flow, each cluster next to the logic that a change there would touch. A cluster holds the cells below, whose inputs are all held by tie cells of the cluster (four ``sg13g2_tielo`` and one ``sg13g2_tiehi``, at most eight inputs each, the library's fanout limit) and whose outputs are left open.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register of the design's own kind, with asynchronous reset. Its reset is held high and its clock low, so it is in no clock tree and no scan chain. A change that uses it joins its clock pin to the tree's nearest leaf net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - any small function
   * - ``sg13g2_mux2_1``
     - 1
     - a select, such as a new read-mux input
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms with inversion, such as one more bit ORed into a status word
   * - ``sg13g2_buf_1``
     - 1
     - a buffer or a hold delay
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - constants, with open outputs

A cluster is 19 cells with its holding ties. The spares are made by ``flow/spares.tcl`` in the placement stage, after global placement and the scan stitching, at the cell of a query's logic that lies nearest to that logic's centroid. The legalizer then places them among their logic. After legalization they are fixed and dont_touch, so placement repair, the clock tree, the eco and the finish stage neither move, resize nor buffer them, and ``make check-spares`` checks this on the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - level
     - clusters
     - placed at
   * - ``corr_tile``
     - 16 in the lag array, 3 at the ports
     - the cells of each pair of lags (``g_lag[0]`` and ``g_lag[1]``, and so on), the cells on the dump port, on the delay-line input and on the delay-line output
   * - ``corr_top``
     - 2 at the west end, 6 along the strip, 8 at the east end
     - each feeder; the engine and SRAM port of each lane; the timer, the readout engine, the BIST port, the FIFO, the configuration handshake, the AHB-Lite slave, the stream read path (the slave's stream index and the FIFO's read side) and the fabric synchronizers

The spares are 1.52% of the tile's 23,795 cells and 1.41% of the top's 22,051 own cells with their holding ties, and 1.12% and 1.05% without them, over a target of 1%: one cluster per two lags, so that a change inside the array finds a cluster within about two lags, and one per unit at the top. Every logic cell of the tile lies within 267 um of a cluster's centre (99% within 237 um), and every logic cell of the top within 518 um (99% within 326 um), on release 1.3's layouts (runs tile_spares1 and top_spares2, ``make check-spares``).

In release 1.4 the east end's clusters carried its metal-only change, which added a two-stage synchronizer of one compute-domain level into the fabric domain and one STATUS bit, and raised the revision (Release 1.4, below). It used the two flops of the fabric synchronizers' cluster, five gates of the AHB-Lite slave's cluster and two revision ties, and left the other 14 flops and 75 gates of the east end for later changes. Release 1.5 is a full rebuild and uses no spare.

The ID register's revision field (bits 7:0, 0x03) comes from ``corr_revision``, which gives each bit a tie cell of its own (``u_ahb.u_revision.g_bit[i]``). The floorplan stage keeps these ties through the tie repair, and the placement stage puts a spare tie of the other value (``spare_revision_tiehi_i`` or ``spare_revision_tielo_i``) on the free site nearest to each, within 10 um, so that moving one bit's load pin from one tie to the other changes that bit in metal alone.

Metal-only changes
------------------

A metal-only change of the top rewires cells of a released layout, most often spares and their ties, and keeps every cell, filler and pin where the release placed it, so that only the metal and via masks change. The ``top-metal-eco`` target applies an edit list to the released database and writes the result into a build of its own, with its route, metal fill, extraction, stream and hand-off views. The released build is read and never remade, since the change is judged against the layout that was released.

.. code-block:: sh

   make top-metal-eco TOP_ECO_EDITS=FILE TOP_ECO_BUILD=DIR

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - variable
     - default
     - meaning
   * - ``TOP_ECO_EDITS``
     - ``revision_trial.edits`` in the eco's build
     - the edit list. The default is a trial change that raises the revision from 0x03 to 0x04 by the spare ties, which ``runs/eco_trial/revision_edits.py`` writes from the start's DEF
   * - ``TOP_ECO_SDC_FUNC``, ``TOP_ECO_SDC_SHIFT``
     - ``constraints/corr_top_func.sdc``, ``constraints/corr_top_shift.sdc``
     - each mode's constraints after the change. A change that joins cells needing exceptions of their own names files that read the top's and add them
   * - ``TOP_ECO_BUILD``
     - ``build/corr_top_eco``
     - the eco's build. It may not be the top's build (``build/corr_top``) or the folder of the start. Its hand-off views go to its own ``handoff/``, never to ``build/handoff``
   * - ``TOP_ECO_START``
     - ``build/corr_top/final.odb``
     - the released database
   * - ``TOP_ECO_ACTIV``
     - ``final_activ.gds`` beside the start
     - the released front-end fill, which goes into the stream as it is
   * - ``TOP_ECO_THREADS``
     - 8
     - the thread count of every session of the eco, since the router repeats exactly only at one count

The edit list holds one edit a line, and ``#`` starts a comment. Names may be written as the netlist, the DEF or the database writes them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - edit
     - effect
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net
   * - ``connect INSTANCE PIN NET``
     - joins an open pin to a net. ``new:NAME`` in place of the net makes a net of that name, which later lines name as ``NAME``
   * - ``swap INSTANCE PIN PIN``
     - exchanges the nets of two input pins of one cell, for like pins

The whole list is read before the database is loaded, and a list with a fault stops the stage before anything is changed, with every fault of the list in the message. A line that is not one of these edits is a fault, and ``add``, ``remove``, ``move`` and ``resize`` are refused, because they would change the base layers. Every instance, pin and net must exist, a new net's name must be free, and supply nets and pins are refused, since tie cells serve for constants. A connect needs an open pin, an output may join only a net that has no driver, and a net that the edits leave with loads and no driver is refused. A net left with its driver alone is removed, so that the driver's output is open as a spare's is. The spares, their holding ties and holding nets are dont_touch, which the database enforces on every connection, so the flag is lifted for the edits and set again after them.

The revision field is raised by moving each changed bit's loads to the spare tie beside its tie, for example for bit 2, which the trial change raises from 0 to 1:

.. code-block:: text

   connect spare_revision_tiehi_2 L_HI new:revision_2_high
   disconnect LOAD PIN
   connect LOAD PIN revision_2_high

with one disconnect and connect for each load pin of ``u_ahb.u_revision.g_bit[2].g_low.u_tie``. That tie's output is then open, and it serves as the spare of the other value.

The nets that the edits touch lose their wires inside an incremental global route, and the detailed router routes them again (20 iterations at most), with the retry of the closing notes for pins left without access (DRT-1231). Antennas are checked after the detailed route and repaired with jumpers alone, since diodes are cells, with two repairs at most. They are not repaired on the global route, because ``repair_antennas`` there left wires of its own on the two nets of a pin swap, which the global router had kept on their guides, and the detailed router took those nets for routed and left them open. The stage stops on a remaining antenna, a DRC marker, an unrouted net or any cell that was added, removed, moved or resized. After the extraction it times the change in four sessions of one corner and mode each, setup at the slow corner and hold at the fast corner in both modes, with the tiles' timing views and the change's constraints, and it stops on a negative slack, so that a bad edit shows before the sign-off (``reports/metal_eco_MODE_CORNER.rpt``, with the three worst paths of each). The metal fill of the start is taken off before the route and made again by ``flow/fill.py`` around the new wires, and the extraction, in a session of its own, sees it as grounded wires as in the finish stage. The Activ and GatPoly fill is that of the start, copied unchanged.

The eco build holds ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` (with the fill), ``final_activ.gds``, ``final.gds`` and ``synth/1_synth.v``, and its hand-off views go to its ``handoff/``. ``reports/metal_eco.rpt`` lists the edits applied, the nets rerouted and removed, the nets whose wiring changed without being edited, the antenna nets and DRC markers, the cells added, removed, moved and resized (all 0), the worst slack of each timing session, the fill pieces of each layer that were kept, removed and added, and the time of each step. The target also synthesizes the current RTL into ``synth/1_synth.v`` of the eco build, for the equivalence check. The router may also move wires of neighbouring nets, which the report counts.

The eco build is signed off by ``signoff/corr_top_eco.toml``, which holds the checks of ``signoff/corr_top.toml`` and reads the eco build's files (``-D eco=DIR``, ``-D start=FILE`` and, after a functional change, ``-D synth=FILE`` with the netlist of the changed RTL for the equivalence check). It repeats the checks of ``signoff/corr_top.toml`` instead of including it, because an included file's values can't be set again, and that file's ``[files]`` name the top's build. Its ``[frozen]`` section compares the eco with the released database. Its modes read the top's own constraints (``constraints/corr_top_func.sdc`` and ``constraints/corr_top_shift.sdc``), so a change with exceptions of its own names its constraint files there as well as in ``TOP_ECO_SDC_FUNC`` and ``TOP_ECO_SDC_SHIFT``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - frozen item
     - held
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - the ports, their shapes and order, and the die and core
   * - ``placement``, ``base_layers``
     - every cell and filler, in its place and of its master
   * - layers ``TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2``
     - the grid's top metals and their fill, which signal routing below Metal5 never reaches

The logic, netlist and clock tree are left free, since a functional change alters them. The check's figure ``cells_removed`` counts a tie whose output the change left open, because the netlist shows it with no connection, while ``placement`` and ``base_layers`` find it in its place.

On release 1.2's top at four threads, a change of three edits (a flop's input moved from its high tie to a low tie, and a swap of a NAND's inputs) rerouted 3 nets, removed 1, and left 278,795 fill pieces, of which 8 were removed and 5 added on Metal2 to Metal4. The stage took 268 s, 188 s of them in the detailed route, 55 s in the fill and 15 s in the extraction, and the stream and hand-off views took 40 s more. Three runs gave the same DEF and netlist byte for byte. The Activ, GatPoly, contact, implant and well layers of its stream equalled those of the release, and the frozen check passed.

Release 1.5
-----------

Release 1.5 is a full rebuild of both levels from release 1.4's function, with every mask new and the revision 0x03. The RTL holds the current release only: the define that gave release 1.3's text is gone, and releases 1.3 and 1.4 are built from their own commits (6008f0d and 5a5e017). The BIST status synchronizer ``u_bist_active_sync`` is synthesized, placed and scanned like every other synchronizer, with its exception in the common constraints.

The rebuild's power, area and margin measures are these:

- one flop for bit 0 of each pair of lag sums (Tiles), for the lag registers' 147.9 mW of release 1.4's 388.1 mW;
- the engines' add as kept prefixes and their own copies of the dump flags (Read-modify-write engines), for release 1.4's worst setup paths;
- the tile's tree of ``sg13g2_buf_2`` with its branch balance (Tile clock tree), for the tile's spread of 0.399 ns and its tree's power;
- the tile pins' rule of one window start and one edge (Top clock trees), for the compute skew;
- the engine strip three rows lower (Sizes), for the top's utilization of 52%.

A gate of its own for the upper bits of each pair of sums was tried and dropped. It saved no power, since the lag registers' power follows their data, and the benches hold each tile to its 69 clock gates. The figures of each measure are in the run record corr_top_release15.

Release 1.4
-----------

Release 1.4 added STATUS bit 5 ``bist_active`` and raised the revision to 0x02 (Glenwood-CORR interface, Registers) by a metal-only change of release 1.3's top, whose base layers it kept. The tile is that of release 1.3.

In the RTL, ``u_bist_active_sync`` (``corr_sync``, two stages on ``fclk``, reset by the fabric's synchronized reset) took the macros' BIST_EN from its register ``u_bist.en_delay[2]`` into the fabric domain, and the slave read it into STATUS bit 5. At release 1.4's commit (5a5e017) the RTL held release 1.4, and the define ``CORR_RELEASE_1_3`` gave release 1.3's function: without the synchronizer, the slave's ``bist_active`` port and the bit, and with revision 0x01. The top's synthesis settings set it (``base_defines``), so the base layers were synthesized from release 1.3's text, and their netlist, and with it every later stage of the flow, equalled release 1.3's byte for byte. A top parameter was tried first, but an unused input port on the slave changed the order of Yosys's passes and gave another netlist of the same function (13,695 cells against 13,763). The change was proved against a synthesis of the RTL without the define (``SYNTH_CURRENT``). At that commit ``signoff/corr_top_eco.toml`` signed off release 1.4, and ``signoff/corr_top.toml`` was the configuration of the base layers, whose full sign-off belongs to release 1.3's commit (6008f0d), since at a later commit its equivalence and RTL checks would hold release 1.3's layout to release 1.4's RTL; CI used it only for the placed layout's early checks.

The edit list (``flow/corr_top/eco/release_1_4.edits`` at 5a5e017) used six spare cells:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - function
     - cells
     - connections
   * - synchronizer, first stage
     - ``spare_fabric_sync_dfr_0``
     - D on ``g_lane[0].u_sram.bist_en``, the Q of ``u_bist.en_delay[2]``; clock on ``clknet_5_3_0_fclk_strip1``, the fclk leaf of ``u_running_sync``, whose nearest pin lies 31.6 um from the flops, the nearest of any fclk leaf; reset on ``net7761``, a buffer of the fabric's synchronized reset
   * - synchronizer, second stage
     - ``spare_fabric_sync_dfr_1``
     - D on the first stage's Q; the same clock; reset on ``net7760``, another buffer of the same reset 113 um west, since each buffer takes one more load alone within the fanout limit of 8
   * - STATUS read select
     - ``spare_ahb_nand2_0``
     - ``_04876_``, the decode of a legal STATUS read, and ``_01975_``, an accepted transfer with neither an INT_STEPS check nor the first cycle of an ERROR response
   * - read data, bit 5
     - ``spare_ahb_mux2_0``
     - bit 5 of the released read data (``_01371_``) or ``bist_active_f``, into the D of ``u_ahb.HRDATA[5]``
   * - revision bits 0 and 1
     - ``spare_revision_tielo_0``, ``spare_revision_tiehi_1``
     - the loads of each changed bit, as above

The fabric synchronizers' cluster lies 180 um east of the source register and 440 um west of the slave, so the first stage's input crosses 180 um of the strip within its 7.5 ns bound, and the synchronized level reaches the slave's cluster at fclk. The two select nets were found by simulating the released netlist on random words biased to the slave's addresses and comparing each net of the read data register's input cone with the RTL's terms, with scratch scripts that the project does not keep, and the sign-off's equivalence check proves the result. The first list took the Q of ``u_ahb.ready_q$_DFF_PN1_`` as ready_q, but synthesis made that set flop a reset flop that holds ready_q inverted, and the sign-off's equivalence check failed ``u_ahb.HRDATA[5]``. The released list passed it.

``constraints/corr_top_eco_func.sdc`` and ``constraints/corr_top_eco_shift.sdc`` (at 5a5e017) read each mode's constraints and bounded the new crossing as the others, ``set_max_delay 7.5 -ignore_clock_latency`` and ``set_false_path -hold`` to ``spare_fabric_sync_dfr_0/D``. The two flops were out of the scan chains, because a spare flop's scan enable and scan input stay on its holding ties. With them, 32 flops of the top were outside the chains: the two synchronizer stages, which scan neither loaded nor observed, and the other 30 spare flops, which hold no function. The chains kept their 4,119 flops, and each tile's 38 spare flops were outside its chains as before.

The edit list and both constraint files are kept in ``runs/eco_release14/``, outside the build and CI, and run at commit 5a5e017.
