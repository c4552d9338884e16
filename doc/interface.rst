Glenwood-CORR interface
=======================

Glenwood-CORR is a four-stream XF lag correlator macro. It receives 2-bit samples of the X and Y polarizations of two sidebands on the compute clock ``cclk``, forms XX, YY, XY and YX at 96 lags of each sideband, and delivers one frame of 32-bit sums for each integration through a 32-bit AHB-Lite slave on the fabric clock ``fclk``. This document gives what is seen at the ports and registers of the top level ``corr_top`` and of the hardened tile ``corr_tile``. The reference model (``model/corr_model.py``) gives the frames bit for bit by the same rules. Where a register value depends on clock phase, it gives the values allowed, so some of its windows are wider than the bounds given here.

Sample arithmetic
-----------------

A sample code has two bits. Bit 1 is the sign (1 is negative) and bit 0 the magnitude (1 is 3).

.. list-table::
   :header-rows: 1

   * - code
     - value
   * - 00
     - +1
   * - 01
     - +3
   * - 10
     - -1
   * - 11
     - -3

A product is the exact signed product of two sample values (±1, ±3 or ±9).

Compute timing
--------------

Cycle numbering
   Rising edges of ``cclk`` are counted from edge R, the first edge at which ``crst_n`` is sampled high after a compute reset. The port sample p(E) of a stream is the value on its ``smp_*`` pins at edge E. ``tstb_blank``, ``tstb_sync`` and the ``bist_*`` inputs are sampled in the same way.

Step grid
   The lag cells accumulate at every edge. Accumulate edge A belongs to step m = floor((A - R - 16) / 256), so step m covers the edges A(m) = R + 16 + 256 m to A(m) + 255. A step boundary is the edge A(m). Steps are always 256 cycles long.

Feeder latency
   With alignment delay d of a stream, the sample of that stream used at accumulate edge A is f(A) = p(A - 3 - d). The delay in force is the one of the integration that contains A, so a new delay takes effect exactly at the first accumulate edge of the integration that carries it.

Blanking
   ``tstb_blank`` high at edge E marks the port samples p(E) of all four streams. The mark travels with each sample through its alignment delay. A sideband is valid at edge A when an integration is running, the sideband is enabled, and neither its X sample f(A) nor its Y sample f(A) carries a mark. An invalid sideband presents data 00 to its tiles.

Lag sums
   For sideband b and lag k (0 to 95), at each accumulate edge A of an integration, with x and y the sideband's samples f(A) and v its valid bit:

   .. list-table::
      :header-rows: 1

      * - sum
        - added at edge A when v(A) and v(A - k)
      * - XX[k]
        - x(A) x(A - k)
      * - YY[k]
        - y(A) y(A - k)
      * - XY[k]
        - x(A) y(A - k)
      * - YX[k]
        - y(A) x(A - k)

   XY and YX are added only when the integration has cross products enabled. A sample at A - k that belongs to the previous integration, or to a time when no integration ran (then v is 0), is used as it was presented.

Integration
   An integration is a run of consecutive steps into one half of the SRAMs. Its sums are the sums over its steps, sign-extended to 32 bits. A settings change (run, sideband enables, cross-product enable, INT_STEPS, alignment delays) takes effect at the first step of the next integration: settings that the compute side holds at edge A(m) - 4 apply to an integration that starts at A(m). An integration ends after INT_STEPS steps, and the next one starts at the following boundary while run is 1.

Start
   When no integration is running and the compute side holds run = 1, an integration starts at the first boundary A(m) with A(m) >= E + 32, where E is the later of the edge at which the compute side's run bit changed from 0 to 1 and the edge at which BIST ended (``bist_en`` sampled low). A configuration that arrives with run already 1 does not move E.

tstb_sync
   A sync event is an edge E at which ``tstb_sync`` is sampled high after being sampled low at E - 1. It acts at the first boundary A(m) with A(m) >= E + 32. If an integration is running there and has integrated 64 steps or more, it ends there early, with its real step count in its frame header and flag ``sync_end``, and the next integration starts at A(m). If it has integrated fewer than 64 steps, it restarts at A(m) in the same half: its steps, sums and level counts start from zero again, no frame is produced, the previous frame stays readable, and the frame that the integration finally produces carries flag ``restart``. Pending settings are applied at a restart as at any integration start, so a restart with run = 0 pending stops the integration with no frame. A sync event that acts at a boundary where the integration ends by count anyway, or while no integration runs before A(m), has no effect, also where an integration starts at A(m).

Frame
   Each finished integration gives a frame of 785 words, in this order:

   .. list-table::
      :header-rows: 1

      * - word
        - contents
      * - 0
        - header
      * - 1 + 128 t + i
        - sum word i of SRAM t (t = 0 to 5; 0 to 2 are LSB tiles 0 to 2, 3 to 5 are USB tiles 0 to 2)
      * - 769 + 4 s + l
        - level count of stream s (0 LSB X, 1 LSB Y, 2 USB X, 3 USB Y) at level code l (00, 01, 10, 11)

   Sum word i of the SRAM of tile t of a sideband holds, for j = i mod 32 and lag k = 32 t + j: XX[k] for i = 0 to 31, YY[k] for 32 to 63, XY[k] for 64 to 95, YX[k] for 96 to 127.

   A level count is the number of accumulate edges of the integration at which the sideband was valid and the stream's sample f(A) had that code, zero-extended from 28 bits.

Frame header
   .. list-table::
      :header-rows: 1

      * - bits
        - field
      * - 31:24
        - sequence number. Counts finished integrations modulo 256, from 0 after a compute reset. An abandoned frame keeps its number, so the reader sees the gap.
      * - 23:4
        - steps integrated
      * - 3
        - ``restart``: the integration was restarted by tstb_sync at least once
      * - 2
        - ``sync_end``: the integration was ended early by tstb_sync
      * - 1
        - ``bist``: an integration or frame was aborted by BIST since the previous header was pushed
      * - 0
        - ``overrun``: one or more frames were abandoned or cut off since the previous header was pushed

Readout and overrun
   A frame becomes readable when the dump of its last step has been written, and the integration-done event is then sent to the fabric. Its words are read from the SRAMs only in the pause windows of the steps that follow and pushed into a 16-word FIFO. A frame that has not been pushed completely when the first dump of the integration after next is about to write its half is abandoned: its remaining words are not pushed, and the next header carries ``overrun``. An integration stopped by a restart with run = 0 leaves its half to the next integration. A frame cut off by a fabric reset, and a frame that becomes readable while the compute copy of the fabric reset is asserted, are handled the same way: they are not delivered and the next header carries ``overrun``.

BIST
   While ``bist_en`` is high the macros belong to the BIST port. A rising ``bist_en`` aborts the running integration (no frame, no sequence number), the frame in delivery (its remaining words are not pushed) and a finished frame still waiting for delivery, since BIST overwrites its half. An integration aborted by a rise sampled at edge E presents valid samples up to accumulate edge E + 3. An integration that ends at boundary A(m) is aborted as running, with no integration-done event, by a rise first sampled at edge A(m) + 131 or earlier, because its last dump is complete only at edge A(m) + 132. A rise sampled at A(m) + 132 or later finds the frame finished, with its sequence number taken and its done event sent, and aborts it as a frame waiting for or in delivery. The time at which ``bist_en`` falls does not change either outcome. An integration due to start at A(m) does not start when the rise is first sampled at A(m) - 4 or earlier. It starts and is aborted as running when the rise is first sampled at A(m) - 3 or later. The flag is set only when something was aborted. The next header carries ``bist``, and ``overrun`` is not set for the frame that BIST cut off. After ``bist_en`` falls, an integration starts by the start rule above when run is 1.

Top-level ports
---------------

Every port of ``corr_top`` is listed. Inputs on ``cclk`` are sampled by a register at the port, outputs come from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - cclk
     - in
     - 1
     -
     - west
     - compute clock, 133.3 MHz
   * - crst_n
     - in
     - 1
     - async
     - west
     - compute reset, active low
   * - smp_lsb_x, smp_lsb_y, smp_usb_x, smp_usb_y
     - in
     - 2 each
     - cclk
     - west
     - sample codes
   * - tstb_sync
     - in
     - 1
     - cclk
     - east
     - integration sync strobe
   * - tstb_blank
     - in
     - 1
     - cclk
     - east
     - marks the samples at the ports in this cycle
   * - fclk
     - in
     - 1
     -
     - east
     - fabric clock, 50 MHz, asynchronous to cclk
   * - frst_n
     - in
     - 1
     - async
     - east
     - fabric reset, active low
   * - HSEL, HADDR[11:0], HTRANS[1:0], HWRITE, HSIZE[2:0], HBURST[2:0], HPROT[3:0], HWDATA[31:0], HREADY
     - in
     -
     - fclk
     - east
     - AHB-Lite slave inputs
   * - HRDATA[31:0], HREADYOUT, HRESP
     - out
     -
     - fclk
     - east
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - fclk
     - east
     - interrupt, active high level
   * - bist_en
     - in
     - 1
     - cclk
     - east
     - hands the SRAMs to the BIST port
   * - bist_sel[2:0]
     - in
     - 3
     - cclk
     - east
     - SRAM whose read data reaches bist_a_dout and bist_b_dout (0 to 5)
   * - bist_a_men, bist_a_wen, bist_a_ren, bist_b_men, bist_b_wen, bist_b_ren
     - in
     - 1 each
     - cclk
     - east
     - BIST port controls of SRAM ports A and B, to all six SRAMs
   * - bist_a_addr[7:0], bist_b_addr[7:0]
     - in
     - 8 each
     - cclk
     - east
     - BIST addresses
   * - bist_din[31:0], bist_bm[31:0]
     - in
     - 32 each
     - cclk
     - east
     - BIST write data and bit mask, to both ports
   * - bist_a_dout[31:0], bist_b_dout[31:0]
     - out
     - 32 each
     - cclk
     - east
     - read data of the selected SRAM
   * - scan_en, scan_mode
     - in
     - 1 each
     - cclk
     - east
     - scan shift enable, scan mode
   * - scan_in[9:0], scan_out[9:0]
     - in, out
     - 10 each
     - cclk, fclk
     - east
     - chains 0 to 7 run through the tiles (chain c passes tile chain c mod 4 of the three tiles of sideband c / 4, LSB for 0 to 3) and then through 132 compute registers of the top, chain 8 holds the top's other compute registers and chain 9 its fabric registers

Port budgets
   Samples have an input delay of 3.0 ns, timing strobes 3.4 ns, AHB-Lite inputs 10 ns and outputs 9 ns. The BIST port has 3.0 ns on inputs and outputs, ``irq`` 9 ns, and the scan ports 10 ns in shift mode. All are counted from the mean clock arrival at the port registers.

Registers
---------

Every register is 32 bits wide at a word address. A transfer with HSIZE other than word, HADDR[1:0] other than 0, or an address not listed gets an ERROR response. Writes to a read-only register get an ERROR response. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - CTRL
     - rw
     - 0x00000006
     - bit 0 run, bit 1 LSB enable, bit 2 USB enable, bit 3 cross-product enable
   * - 0x004
     - INT_STEPS
     - rw
     - 0x00000040
     - bits 19:0, steps in an integration, 64 to 833,333
   * - 0x008
     - DELAY
     - rw
     - 0x00000000
     - alignment delays: 3:0 LSB X, 7:4 LSB Y, 11:8 USB X, 15:12 USB Y
   * - 0x00C
     - STATUS
     - ro
     - see text
     - bit 0 cfg_busy, bit 1 running, bit 2 delivering, bit 3 compute_reset, bit 4 overrun, bit 5 bist_active, bits 25:16 stream index
   * - 0x010
     - IRQ_STATUS
     - rw1c
     - 0
     - bit 0 done, bit 1 overrun, bit 2 bist
   * - 0x014
     - IRQ_ENABLE
     - rw
     - 0
     - bits 2:0, as IRQ_STATUS
   * - 0x018
     - ID
     - ro
     - 0x434F5203
     - bits 31:8 0x434F52, bits 7:0 revision
   * - 0x020
     - STREAM
     - ro
     - none
     - next word of the frame stream

INT_STEPS
   A write of a value outside 64 to 833,333 (all 32 bits compared) gets an ERROR response and leaves the register unchanged. Writes to INT_STEPS insert one wait state, in which the value is checked.

STATUS
   ``cfg_busy`` is 1 from a write to CTRL, INT_STEPS or DELAY until the compute side has received the latest contents. ``running`` is the compute side's integration state. It changes at edge A(m) - 3 of the boundary at which an integration starts or ends, and at E + 1 after a BIST rise sampled at E. ``delivering`` is 1 while a frame is in delivery (defined below). ``compute_reset`` is 1 while the compute domain is in reset as seen by the fabric. ``overrun`` is set when a frame is abandoned or cut off and cleared by writing 1 to IRQ_STATUS bit 1. The stream index is the position in the frame of the next STREAM word (0 is a header).

   ``bist_active`` is 1 while the macros belong to the BIST port. It is the macros' BIST_EN, which changes after edge E + 2 when ``bist_en`` is sampled high or low at edge E, taken into the fabric domain by a two-stage synchronizer. Let F1, F2, F3 and F4 be the first four rising edges of ``fclk`` after edge E + 2. A STATUS read whose address phase is taken at F2 or earlier returns the value from before the change, one taken at F3 returns either value, and one taken at F4 or later returns the new value. A compute reset clears BIST_EN, and ``bist_active`` follows by the same bound counted from the fall of ``crst_n``. The bit is a level and sets no interrupt. IRQ_STATUS bit 2 is the event of an abort by BIST.

   After a fabric reset, STATUS reads whose address phase is taken up to the fourth rising edge of ``fclk`` after ``frst_n`` rises show ``running`` 0, ``compute_reset`` 1 and ``bist_active`` 0.

Interrupt
   ``irq`` is 1 while any bit of IRQ_STATUS & IRQ_ENABLE is 1. ``done`` is set by each integration-done event, ``overrun`` when a frame is abandoned or cut off, ``bist`` when BIST aborts an integration or frame.

ID
   Bits 31:8 are fixed at 0x434F52. Bits 7:0 are the revision, 0x03 in release 1.5, 0x02 in release 1.4 and 0x01 in release 1.3. Each of the eight revision bits is driven by a tie cell of its own, with a spare tie cell of the other value beside it, and can be changed by a metal-only change.

AHB-Lite behaviour
------------------

A transfer is taken when HSEL, HREADY and HTRANS[1] are high at a rising edge of fclk. HBURST and HPROT are not used. HRDATA and HRESP come from registers, and HREADYOUT is the AND of two registers. Reads of registers other than STREAM and writes other than to INT_STEPS complete with no wait state. An ERROR response takes two cycles, the first with HREADYOUT low.

``frst_n`` is the reset of the fabric bus: while it is low the master drives IDLE, HREADYOUT is 1 and HRESP is OKAY. The slave's registers leave reset at the second rising edge of fclk after ``frst_n`` rises. A transfer can start in the first cycle after ``frst_n`` rises: an address phase taken while the slave's registers are still in reset is held in address flops that ``frst_n`` alone clears, its data phase waits with HREADYOUT low, and the transfer is carried out at the first edge out of reset as if its address phase were taken there (one or two wait states, INT_STEPS writes one more). No transfer completes while the slave is in reset. An address phase that meets the fall of ``frst_n`` is outside this rule, since the master is reset by it too.

A frame is in delivery from the fabric's view when the FIFO holds a word or the compute side reports that a frame is being pushed. A STREAM read:

.. list-table::
   :header-rows: 1

   * - condition
     - response
   * - compute domain in reset (``compute_reset``)
     - ERROR at once, including a read already waiting
   * - FIFO holds a header and the stream index is not 0
     - ERROR. The header stays in the FIFO and the index is set to 0.
   * - FIFO holds a non-header word and the stream index is 0
     - ERROR. The word is discarded.
   * - FIFO holds a word otherwise
     - the word, OKAY. The index advances, wrapping from 784 to 0.
   * - FIFO empty, frame in delivery
     - wait states until a word arrives or delivery ends
   * - FIFO empty, no frame in delivery
     - ERROR at once

A waiting read lasts at most one dump window plus the write pointer's synchronizer, about 56 fclk cycles.

Configuration transfer
   CTRL, INT_STEPS and DELAY live in the fabric domain and reach the compute side by a request and acknowledge handshake. A write during a pending handshake updates the register at once. The compute side then receives the latest contents with the next handshake, so the last write wins. The compute side receives a write between 2 and 40 cclk cycles after the data phase of the write ends. After either reset ends, the fabric sends its whole configuration again. Where that window spans the decision point of a boundary (A(m) - 4, or A(m) - 32 for a run bit that rises while no integration runs), the setting can take effect at either of the two boundaries, so software that needs a given boundary writes at least 80 cclk cycles ahead of its decision point.

Resets
------

Both resets are asserted asynchronously and released through two-stage synchronizers in their own domain. The tiles are released from one further register stage, so all six leave reset in the same cycle. ``scan_mode`` high holds every reset inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - crst_n alone
     - 8 fclk cycles (160 ns)
     - every compute-domain register: feeders, tiles, timer, engines, readout, the compute sides of the FIFO and the configuration handshake. Through its copy in the fabric domain, the FIFO read side and the stream index. The fabric's registers keep their contents and are sent again after the reset ends. Integrations restart at sequence number 0.
   * - frst_n alone
     - 8 fclk cycles (160 ns)
     - every fabric-domain register, which returns to its reset value. Through its copy in the compute domain, the FIFO write side and the readout engine (the frame in delivery is cut off) and the compute side of the handshake. The running integration continues until the reset configuration (run = 0) is received, and then ends normally.
   * - both
     - 8 fclk cycles
     - everything

Each reset's copy in the other domain is asserted and released synchronously through a two-stage synchronizer of that domain, from the synchronized reset of its own domain. The fabric's copy of the compute reset blocks FIFO reads and forces ERROR on STREAM reads. The FIFO write pointer reaches the fabric through two more fabric stages than the compute reset copy, so the fabric never sees a cleared write pointer against an old read pointer. The FIFO storage has no reset.

BIST port
---------

``bist_en`` and the other ``bist_*`` inputs are registered at the east edge. When the registered ``bist_en`` rises, the engines and readout drive MEN low for at least one cycle before BIST_EN reaches the macros, and the BIST MEN inputs are held low in the first cycle with BIST_EN high. When ``bist_en`` falls, the BIST MEN inputs are held low in the last cycle with BIST_EN high, and functional MEN stays low for at least one cycle after BIST_EN falls. BIST_CLK of every SRAM is ``cclk``. ``bist_a_dout`` and ``bist_b_dout`` carry the read data of SRAM ``bist_sel``. The data of a BIST read whose controls are sampled at edge P appear after edge P + 3, because the macro's read data are registered beside its pins and again at the east edge. Commands sampled in the first three edges with ``bist_en`` high, and at the edge where it is sampled low, are dropped. ``bist_sel`` 6 and 7 return 0. After a compute reset ``bist_en`` is first sampled at edge R + 2. A command sampled in the two edges before ``crst_n`` falls may be lost, and the words that it writes are then unknown.

Tile ports
----------

``corr_tile`` holds LAGS = 32 lag cells of one sideband. Lag j of tile t is lag 32 t + j of the sideband.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - clk
     - in
     - 1
     - spine, middle
     - compute clock
   * - rst_n
     - in
     - 1
     - spine
     - reset, active low, from the top's tile reset register
   * - step_load
     - in
     - 1
     - spine
     - high in cycle c when the edge that ends cycle c + 1 is the last accumulate edge of a step
   * - cross_en
     - in
     - 1
     - spine
     - cross products enabled, presented in the same cycle as the broadcast sample that it applies to
   * - bc_x[1:0], bc_y[1:0], bc_valid
     - in
     - 5
     - spine
     - broadcast samples and valid of the sideband, from the feeder register
   * - dly_in_x[1:0], dly_in_y[1:0], dly_in_valid
     - in
     - 5
     - west
     - delay-line input
   * - dly_out_x[1:0], dly_out_y[1:0], dly_out_valid
     - out
     - 5
     - east
     - delay-line output, from the last delay register
   * - dump_data[12:0], dump_valid
     - out
     - 14
     - spine
     - dump word, from the dump register
   * - scan_en, scan_mode
     - in
     - 1 each
     - spine
     - scan shift enable, scan mode
   * - scan_in[3:0], scan_out[3:0]
     - in, out
     - 4 each
     - spine
     - the tile's four scan chains

Tile timing
   The broadcast, step_load and cross_en are registered at the tile's input, and the delay line's first register is the input register of dly_in. A broadcast sample presented in cycle c is multiplied at the lag cells with the delay-line samples presented at dly_in of tile 0 in cycles c - j, and accumulated at the edge that ends cycle c + 1. With step_load high in cycle c, the edge ending cycle c + 1 is the last accumulate edge of the step. The accumulators then load the shift chains and restart with no sample lost. Dump word i (0 to 127) of that step is presented on dump_data in cycle c + 3 + i.

Dump
   Words 0 to 63 are the auto half (XX lag 0 to 31, then YY lag 0 to 31) and words 64 to 127 the cross half (XY, then YX). dump_valid is high for the words of a half that had at least one valid product in the step. A cross half whose step had cross_en low has dump_valid low. A half with dump_valid low does not shift, and dump_data is then 0. The value is the 13-bit two's-complement step sum.

Tile port budgets
   Budgets follow from the top floorplan and are derived in the Glenwood-CORR plan, section Tile port budgets. All tile inputs are captured by a register at the tile edge and all outputs leave from a register.
