Glenwood-CORR verification
==========================

``corr_top`` is verified by one self-checking testbench (``tb/corr_tb.sv``) that runs a scenario, reads every frame over AHB-Lite as software would, and compares each frame word with the frames that a reference model (``model/corr_model.py``) computes from the same scenario. The model is written from the Glenwood-CORR interface alone, without the RTL, so that the two are independent. Each bench run is one pair of files in ``tests/cases``: ``NAME.scn``, written by hand, and ``NAME.exp``, generated from it by ``model/gen_cases.py``. The run is selected with ``+test=NAME``.

Case files
----------

Scenario
~~~~~~~~

A scenario line holds four fields, ``cycle command a b``. The cycle is a decimal ``cclk`` rising edge counted from the first edge of the simulation (edge 0) and never decreases through the file. ``a`` and ``b`` are hexadecimal. Lines starting with ``#`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - command
     - effect
   * - ``crst V 0``
     - ``crst_n`` takes V half a period before the edge. Each ``crst 0`` starts a new epoch, so the first epoch after the usual ``0 crst 0 0`` is 1.
   * - ``frst V 0``
     - ``frst_n`` takes V at the same instant.
   * - ``seed S V``
     - sets the generator of stream S (0 LSB X, 1 LSB Y, 2 USB X, 3 USB Y) to the nonzero 32-bit V at the edge.
   * - ``smp S P``
     - from the edge on, stream S presents the constant code P (0 to 3) or its generator (P = 4).
   * - ``blank V 0``
     - ``tstb_blank`` is sampled as V from the edge on.
   * - ``sync 0 0``
     - ``tstb_sync`` is sampled high at this edge only.
   * - ``bist V 0``
     - ``bist_en`` is sampled as V from the edge on. While it is 1 the bench writes and reads back a pattern through the BIST port.
   * - ``write A D``
     - the bench's AHB-Lite master writes D to A from the first ``fclk`` edge after the edge and expects OKAY. Transfers run in file order.
   * - ``wrerr A D``
     - as ``write``, expecting ERROR.
   * - ``rdchk A D``
     - reads A, expecting OKAY and D.
   * - ``rderr A 0``
     - reads A, expecting ERROR.
   * - ``rdmask A M``
     - reads A, expecting OKAY, and prints the value under mask M.
   * - ``reader V 0``
     - turns the background frame reader on or off.
   * - ``rate N 0``
     - the background reader waits N ``fclk`` cycles between STREAM reads.
   * - ``end 0 0``
     - ends the run, after which the bench gives its verdict.

The generator of a stream is xorshift32 (shifts 13 left, 17 right, 5 left), stepped at every edge, and the sample presented at edge E is bits 1:0 of its state after the step at E - 1. By default every stream presents its generator, seeded with 1, 2, 3 and 4 at edge 0.

The background reader shares the master with the scenario's transfers, which take priority between its reads. It keeps its own stream index from 0. An OKAY word is stored at the index, and after index 784 the frame of 785 words goes to the checker. An ERROR discards the partial frame and sets the index to 0, and an ERROR with the index already at 0 makes the reader wait 64 ``fclk`` cycles.

Expected frames
~~~~~~~~~~~~~~~

The first line of ``NAME.exp`` names the generator and the scenario. Each frame is a line ``frame epoch seq must hdr_mask macs steady`` followed by its 785 words in hexadecimal, header first. Optional lines ``figure name value`` close the file.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - field
     - meaning
   * - ``epoch``
     - epoch in which the frame is read
   * - ``seq``
     - sequence number, header bits 31:24
   * - ``must``
     - 1 if the frame must arrive complete and match, 2 if it is known to be lost and must not arrive, 0 otherwise
   * - ``hdr_mask``
     - mask under which the header is compared. Bits 1:0 are cleared where the model cannot predict ``bist`` or ``overrun``. The other 784 words are compared exactly.
   * - ``macs``
     - products added with both samples valid, cross products only where enabled
   * - ``steady``
     - 1 if the integration started at the boundary where the previous one ended, with no restart

The checker looks up each complete frame by the current epoch and header bits 31:24. A frame that is not listed, that has ``must`` = 2, or that differs in any compared bit, fails the run, and at ``end`` every frame with ``must`` = 1 must have arrived and matched. The sustained run prints ``FIGURE macs_per_cycle``, the sum of ``macs`` over its matched steady frames divided by 256 times their steps.

Bench checks
~~~~~~~~~~~~

Besides the frames, the bench checks the AHB-Lite protocol of every transfer, ``irq`` against each IRQ_STATUS read, STREAM reads across a compute reset, ``bist_active`` in every STATUS read and the BIST port.

A STREAM read that ends OKAY 4 or more ``fclk`` edges after ``crst_n`` fell, while ``crst_n`` is still low, fails the run. The fabric copy of the compute reset takes two edges and the response register a third, and from then on every STREAM read ends with ERROR, a waiting one included. The bench notes each read that is waiting when ``crst_n`` falls.

Every STATUS read that ends OKAY is checked for ``bist_active`` (bit 5) against the bound of the Glenwood-CORR interface, Registers. The bench places each change of BIST_EN at edge E + 2 for a ``bist_en`` edge sampled at E, and at the fall of ``crst_n``, and numbers the ``fclk`` edges F1, F2 and so on after it. A read whose address phase is taken at F2 or earlier must return the old value, one at F4 or later the new value, and one at F3 may return either. From the fall of ``frst_n`` to 6 ``fclk`` edges after its release, 0 is also accepted.

For every ``bist_en`` edge of a scenario the bench reads STATUS at each free ``fclk`` edge from the cycle before the edge until F6, as real AHB-Lite transfers that scenario transfers may delay. The background reader starts no STREAM read from 200 cycles before the edge until the probe ends, so that no waiting read holds the bus. A probe that has no read at F1 or F2 with the old value, or none at F4 to F6 with the new value, fails the run.

A BIST write reaches all six SRAMs at once, so the BIST port cannot give them different contents. At the start of each BIST window the SRAMs still hold sums of functional dumps, and the bench first reads words 0 to 7 of both halves of every SRAM through both ports. When the six SRAMs do not all read alike, no two of them may read alike, which checks ``bist_sel``. The bench then writes through each port and reads back through the other, one read per edge with the data checked after edge P + 3:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - written through
     - addresses
     - read back through
   * - port A
     - each bit alone at 1, each bit alone at 0 (16 addresses)
     - port B, ``bist_sel`` 0 to 5 in turn
   * - port B
     - 00, FF, 55, AA, 33, CC, 0F, F0
     - port A, ``bist_sel`` 0 to 5 in turn

A stuck or swapped address bit on either port then reads a word written elsewhere or not at all. The rest of the window repeats a pass of full and masked writes through both ports, read back from every SRAM and from ``bist_sel`` 6 and 7, with each read held one edge longer so that the edge before P + 3 still shows the previous read.

The idle run also runs as an extra bench of the top's sign-off, with ``tb/corr_tb_gates.sv`` bound into every clock-gate cell (``sg13g2_slgcp_1``). It counts ``cclk`` edges from the release of ``crst_n`` and judges every gated clock edge from 8 edges after the release on, when the reset synchronizers have let the gates close:

- until 272 edges after the release, one step after the first step boundary and so before any dump window, no gate of an engine, a FIFO entry, a level-count copy or the BIST registers may clock, since none of them has work before the first dump (Glenwood-CORR plan, Clock gating);
- with every sample blanked and BIST off, no gate of a tile and no BIST gate may clock at all, which is the idle state of the Glenwood-CORR plan, Targets.

The level counters' gate is not judged, because the counters restart at each integration start. The check runs as an extra bench for the reasons given for the tile's gate check (Tile bench).

Reference model
---------------

The model follows the Glenwood-CORR interface, Compute timing. It builds the port samples and strobes edge by edge, finds every step boundary A(m) = R + 16 + 256 m of each epoch, decides starts, ends, restarts and aborts at those boundaries, and then forms the feeder samples f(A) = p(A - 3 - d) with their blanking marks and valid bits. Lag sums, level counts and MAC counts of each integration are exact integer dot products over its accumulate edges (numpy), with the lagged samples taken as they were presented, across integration boundaries and delay changes. All twelve cases are generated in about 2 s.

Bus timing and resets are known only within bounds, and the model carries each event as a window in ``cclk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - window
   * - start of a scenario transfer after its edge
     - up to 3 ``fclk`` cycles (8 ``cclk``)
   * - extra wait behind a background STREAM read
     - 60 ``fclk`` cycles while a frame may be in delivery, 4 otherwise
   * - configuration received by the compute side
     - 2 to 40 cycles after the data phase of the write
   * - configuration sent again after either reset
     - 8 to 80 cycles after the release
   * - first transfer after ``frst_n`` rises
     - from the cycle of the release; its data phase may last 3 ``fclk`` cycles longer
   * - frame readable
     - within the step after the integration end
   * - frame read completely at full rate
     - 26 steps after the integration end, later if the previous frame still holds the FIFO
   * - minimum reset length
     - 22 ``cclk`` cycles (8 ``fclk`` cycles rounded up)

Where a decision depends on where an event falls in its window, the generator stops with the scenario line and the boundary concerned, so every committed case has one outcome. It refuses:

- a configuration change received across the decision at A(m) - 4 of a boundary where it would apply, and run = 1 received across the start decision at A(m) - 32,
- a compute reset within 220 cycles after an integration end,
- a BIST entry within 16 cycles after an integration starts from idle or restarts,
- a fabric reset while a frame becomes readable, and a transfer that overlaps a fabric reset,
- a restart while run is being cleared,
- BIST shorter than 128 cycles, overlapping a compute reset or rising before ``bist_en`` is first sampled at R + 2,
- a STREAM ``rderr`` at a time when a frame may be in delivery, and an ``rdchk`` of STATUS or IRQ_STATUS whose value is not certain.

A frame has ``must`` = 1 when the background reader runs at rate 0 from the integration end until the read is complete by the bound above, and no reset, BIST or run end falls in that time. A frame is known to be lost when fewer than 785 words could have been pushed by its deadline, reset or BIST (16 words in the FIFO and at most one read a ``fclk`` cycle at the reader's rate). The deadline is the first dump of the integration that next takes the frame's half. Other frames are listed with ``must`` = 0 and are compared if they arrive.

The header flags of a frame follow from the fate of the frame before it in the same epoch. ``overrun`` is 1 after a frame abandoned at its deadline or cut off by a fabric reset, and 0 after a delivered frame or a frame cut off by BIST, which sets no ``overrun`` in the header or in IRQ_STATUS. ``bist`` is 1 when a BIST entry since the previous frame surely aborted a running integration or a frame in delivery. A flag is masked where the previous frame may or may not have been delivered, where a fabric reset cut no frame, and after a BIST entry that aborted nothing. A flag still pending at a header that may not have been pushed is carried to the next header, which is then masked unless its own flag is surely 1.

STATUS ``bist_active`` of an ``rdchk`` is predicted from the address phase window of the read. BIST_EN changes at edge E + 2, the old value is certain up to 1 ``fclk`` cycle after that, and the new value from 4 ``fclk`` cycles after it. A read that may fall in between is refused. The stream index in STATUS is taken as 0 only outside the delivery of a frame, and also not after a frame that was not delivered, until the next frame has been read or a reset has cleared the index, since the slave keeps the index of the frame that was cut off until the reader meets the next header.

Model rules beyond the interface
--------------------------------

The interface leaves the following open. The model fixes them, and the design must agree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - rule in the model
   * - level counts of a restarted integration
     - cover the same accumulate edges as its sums, from the last restart on
   * - sequence numbers
     - an integration aborted by BIST or a compute reset takes no number. An abandoned or cut-off frame keeps its number.
   * - first frame of an epoch
     - ``overrun`` and ``bist`` are 0, since a compute reset clears them
   * - BIST or fabric reset that aborts nothing
     - no flag is predicted, and the bit is masked
   * - writes to CTRL, INT_STEPS, DELAY, IRQ_STATUS and IRQ_ENABLE during a compute reset
     - OKAY, since only STREAM needs the compute side. The configuration is sent when the reset ends.
   * - INT_STEPS range check
     - on the whole 32-bit write value. No case writes an in-range value with bits 31:20 set.
   * - unused register bits
     - dropped on write and read as 0 (CTRL 31:4, DELAY 31:16, IRQ_ENABLE 31:3)
   * - STATUS ``overrun``
     - the same flag as IRQ_STATUS bit 1, cleared by writing 1 to that bit
   * - STATUS ``running``
     - 1 from the first accumulate edge of an integration and through restarts and back-to-back integrations

Self-check
----------

``tests/model_check.py`` compares the model's step sums, MAC counts and level counts for random samples with a direct correlation written separately in the same file, as plain loops over lags and edges that apply the interface rules edge by edge. Its eight steps cross an integration boundary with a delay change (15 and 0 on X and Y, then the reverse), a sideband disable and enable, cross products off and on again, an integration that starts after a gap, and blank pulses whose marks travel across the delay change. It also checks the frame word order, and runs a short scenario through the whole model and compares its frame at five lags and its level counts with plain loops that place the step grid and the start from the interface rules and generate the port samples themselves. ``--bad`` feeds the model a stream shifted by one sample and must fail. ``make model-check`` runs both, and ``make cases-check`` runs ``gen_cases.py --check``, which regenerates every ``.exp`` file into a temporary folder and fails on any difference with the committed files.

Runs
----

Every run starts with both resets low at edge 0 and writes the configuration after release, so ``run`` = 1 from idle is exercised everywhere (Glenwood-CORR design review, run never takes effect). Every frame that arrives is compared word by word, which covers the first-step flag and bank on the wrong step. The compute reset is released at edge 40 in most runs, so step boundaries fall at 56 + 256 m and the first integration starts at edge 312. Integrations are 64 steps unless stated.

.. list-table::
   :header-rows: 1
   :widths: 13 47 28 12

   * - run
     - stimulus and checks
     - review findings
     - cycles
   * - sustained
     - both sidebands with cross products, random samples, three integrations back to back with the reader on. Prints ``macs_per_cycle`` (768.0 expected) from the second and third frames, which are steady. The power workload at full load.
     - first-step flag and bank on the wrong step
     - 56,122
   * - idle
     - run with ``tstb_blank`` held high and the clock running, one integration with zero sums and zero level counts, read while the next one runs. The idle power workload.
     - blanking applied after the alignment delay
     - 23,354
   * - partial
     - CTRL = run and LSB only, one integration, read while the next one runs. A strobe that acts at the end by count has no effect, and a second one that acts one step into the next integration restarts it in the same half while frame 0 is still read. That integration ends by count, and the next one is stopped by a strobe after two steps with run = 0, so the one after it takes the stopped half while frame 1 is still read. The partial-load power workload.
     - a sync just after an integration end discards a full integration
     - 23,354
   * - sync_phase
     - strobes with no integration running, then one strobe at each of the 256 phases of a step over 8 steps (eight cycles apart), each restarting the integration, and a last one held high for three cycles from exactly A(m) - 32, which is one event. With INT_STEPS = 833,333 a strobe ends the restarted integration at exactly 64 steps (``restart`` and ``sync_end``), and a strobe just after that end restarts the next integration after one step while the frame is read. Constant codes for 12,000 cycles of the frame.
     - ``tstb_sync`` mid-step, a sync just after an integration end discards a full integration
     - 26,426
   * - settings
     - delays of 15 and 0 on X and Y and the reverse, blank pulses of one cycle and longer at and inside step boundaries and across the integration boundary where the delays change, a step with no valid product, full-scale step sums of +2,304 and -2,304, then USB and cross products off. Both frames are read, and STATUS after frame 0 shows the stream index back at 0.
     - a settings change corrupts the old integration's last dump or the new one's first step, blanking applied after the alignment delay
     - 39,738
   * - reset_compute
     - ``crst_n`` alone for 22 cycles late in the dump window while frame 0 is read and the next integration runs, with the FIFO empty and a STREAM read waiting, STREAM ``rderr`` during the reset, back-to-back accesses (a DELAY write among them) across the release of the fabric copy, STATUS and IRQ_STATUS after it, and a frame of the new epoch with the new delays and constant codes for 12,000 cycles.
     - one domain's reset corrupts the FIFO and the configuration, a stream read holds the bus, a compute reset completes a waiting stream read with stale data
     - 40,388
   * - reset_fabric
     - ``frst_n`` alone for 22 cycles in the dump window while frame 0 is read, which cuts it off, an INT_STEPS write and reads of the reset values issued in the cycle of the release, so that the first address phase meets the slave still in reset, STATUS with the next integration running and nothing in delivery, then CTRL written again and STATUS after it.
     - one domain's reset corrupts the FIFO and the configuration
     - 17,451
   * - reset_both
     - both resets for 22 cycles from a random start state (run with ``+verilator+rand+reset+2`` and a ``+verilator+seed``), and again together while the first step of the integration is dumped, followed by a matching frame with new delays and constant codes for 12,000 cycles.
     - one domain's reset corrupts the FIFO and the configuration
     - 23,986
   * - reset_xfer
     - a compute reset while frame 0 crosses the FIFO and a STREAM read waits, then ten compute resets and ten fabric resets at 28 to 37 cycles after a configuration write, one cycle apart, across its handshake, the fabric resets while an integration runs. STATUS after each.
     - one domain's reset corrupts the FIFO and the configuration, a compute reset completes a waiting stream read with stale data
     - 22,081
   * - overrun
     - a slow reader (48 ``fclk`` cycles between reads) and then no reader lose frame 0 with part of it in the FIFO. The full-rate reader returns before frame 1, which arrives with ``overrun``. IRQ_STATUS shows done and overrun. Every setting changes between the two integrations (LSB only without cross products, then both sidebands with cross products and new delays, with blank marks around the boundary), so frame 1 also checks the first step after USB and cross products are switched on.
     - reader misaligned after an overrun, stale FIFO words read as a good frame after an overrun
     - 40,607
   * - bist
     - BIST entered four times, each with the SRAM comparison, the read-back across the ports and the STATUS probes at both edges: while integrating, while frame 0 is in delivery, and with the rise sampled at A(m) + 131 and at A(m) + 132 of the integrations that end at 34872 and 51768. IRQ_STATUS shows ``bist`` and ``done`` without ``overrun`` after frame 0 is cut off, ``bist`` without ``done`` after the rise at A(m) + 131, and both after the one at A(m) + 132. Frame 1 is finished and aborted while waiting for delivery and must not arrive. Frame 2 arrives with sequence number 2, ``bist`` set and ``overrun`` compared clear. STATUS is read with ``bist_active`` set during the first window and clear after it, and ID once. Constant codes for 12,000 cycles of frame 2.
     - BIST hand-over, BIST at the end of an integration, overrun after a BIST cut
     - 75,322
   * - ahb_errors
     - reset values of every register, writes to read-only registers, unmapped and misaligned addresses, unused bits, INT_STEPS 63, 833,334, 1,048,575 and 0 refused and read back unchanged, 64 and 833,333 accepted, STREAM read with no frame and during an integration of 833,333 steps. No frame is read. The bench adds byte and halfword transfers.
     - a stream read holds the bus, INT_STEPS range
     - 1,451

Constant codes in four frames bring every one of the 16 level counts above 12,288 in a checked frame (bits 13 and 12 set), while the other codes of those frames and all other frames stay near 1,100 or 4,100. The codes are taken so that each stream holds each code once:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - run
     - cycles
     - codes of LSB X, LSB Y, USB X, USB Y
   * - sync_phase
     - 5,584 to 17,584
     - 0, 1, 2, 3
   * - reset_both
     - 3,144 to 15,144
     - 1, 2, 3, 0
   * - reset_compute
     - 19,546 to 31,546
     - 2, 3, 0, 1
   * - bist
     - 54,480 to 66,480
     - 3, 0, 1, 2

Review cases
------------

The later cases of the Glenwood-CORR design review were checked against the bench by removing each fix from a copy of the RTL and running the bench on it. Every such run fails, and passes on the design as it stands. For the transfer at the end of a fabric reset, the copy is the slave as it was before the fix.

.. list-table::
   :header-rows: 1
   :widths: 16 22 28 34

   * - case
     - run and scenario lines
     - logic removed
     - first failure
   * - sync just after an integration end by count
     - partial, ``16656 sync``, ``16700 sync``
     - the 64-step condition of an early end, so the strobe ends the next integration after one step and swaps the halves
     - ``BENCH FAIL cycle 20985: unexpected frame epoch 1 seq 1 header 01000015``
   * - cross products off at an integration boundary
     - settings, ``7736 write 008 37f0``, ``7736 write 000 3``
     - the cross half of a dump gated by the live ``cross_en`` instead of the one latched with the dumped step
     - ``BENCH FAIL cycle 20561: frame epoch 1 seq 0 word 65: expected ffffe720 got ffffe6ee``
   * - delay changed at an integration boundary
     - settings, ``7736 write 008 37f0`` and the marks from 16682 to 16694
     - delay taps switched three edges later
     - ``BENCH FAIL cycle 36820: frame epoch 1 seq 1 word 1: expected 00013f88 got 00013f90`` (frame 0 fails first, at the start from idle)
   * - stale FIFO words after an abandoned frame
     - overrun, ``25656 reader 0``, ``32980 rate 0``, ``32980 reader 1``
     - the ERROR for a header at a nonzero index
     - ``BENCH FAIL cycle 36180: frame epoch 1 seq 0 word 175: expected 00000151 got 01000401``
   * - blanking with X delay 15 and Y delay 0
     - settings, ``40 write 008 f00f`` and the pulses from 924 to 4186
     - the marks carried through the delay line, so the valid bit comes from the undelayed ``tstb_blank``
     - ``BENCH FAIL cycle 20561: frame epoch 1 seq 0 word 1: expected 00014744 got 000147fd``
   * - compute reset during a waiting STREAM read
     - reset_compute, ``17052 crst 0`` (read at index 20 waiting for 23 ``fclk`` cycles), and reset_xfer, ``17602 crst 0`` (index 130, 37 cycles)
     - the fabric copy of the compute reset on the STREAM path (FIFO read side neither cleared nor blocked, waiting read not ended, index kept)
     - ``BENCH FAIL cycle 17067: STREAM read at index 20: OKAY 6 fclk edges after crst_n fell``, and at cycle 17614 in reset_xfer
   * - BIST at the end of an integration
     - bist, ``35003 bist 1 0`` and ``51900 bist 1 0`` with the reads of 010 after them
     - BIST clearing ``dump_active``, so that the integration whose last dump BIST interrupts still ends with a frame
     - ``BENCH FAIL cycle 52205: line 41 (read of 010): expected 00000005 got 00000007``, then frame 2 arrives as sequence 3
   * - transfer in the first cycle after ``frst_n`` rises
     - reset_fabric, ``17034 frst 1 0`` and ``17034 write 004 41`` with the reads after it
     - the held address phase, so the slave ignores an address phase that meets its registers in reset and keeps HREADYOUT at 1
     - ``BENCH FAIL cycle 17038: line 18 (write of 004): OKAY after -1 wait states, one expected`` (the bench allows the two wait states of a held transfer, so the old slave's one wait state counts as -1)

Tile bench
----------

The top cannot present some inputs of a tile: ``cross_en`` and the valid bits change only at integration boundaries, and every step has valid samples or none. The tile bench (``corr_tile_tb``) drives the ports of one tile directly, keeps its own reference of the delay line, the four products of every lag, the step sums and the dump, and checks ``dly_out`` and both dump outputs in every cycle after reset. It is the bench of the tile's sign-off configuration, so its runs count at a release and also give the tile's power workload. The top's bench counts only for the top, since the sign-off's design check refuses a bench that reaches inside the design, and the tile's gated clocks are seen only from inside it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - contents
   * - sustained
     - 40 steps at full load with cross products on, the delay line fed from the broadcast as in tile 0 of a sideband
   * - random
     - 203 steps of random samples and valid bits with a reset between two dumps (25,984 dump words checked)
   * - corners
     - 23 steps: all samples invalid, valid samples early in the step only, ``cross_en`` high only on invalid samples and at ``step_load``, one valid cross product, ``cross_en`` rising and falling within a step, broadcast or delay line alone valid, and a reset in the middle of a dump (3,002 dump words)

Each run passes from zero, random and all-ones register states, and each fails on a copy of the RTL with ``cross_seen`` never reset, one bit of a lag's XY product inverted, ``dump_valid`` one cycle too long, or the delay line one register short. The cross half is dumped when its step had a valid cross product and ``cross_en`` is high in the ``step_load`` cycle, which the bench takes from the Glenwood-CORR plan, Tiles.

The bench drives 00 on invalid delay-line samples, as the feeder does, except in the idle steps, the steps with valid delay-line samples only early or only in the first cycle, and the step with the broadcast alone valid. There the invalid samples carry random data. The bench's delay line advances only at an edge where the line or its input register holds a valid sample, as the delay-line gate does (Glenwood-CORR plan, Clock gating), so a stopped line keeps presenting the invalid sample it stopped with. Random and corners therefore also fail with the reset term of the delay-line gate inverted, which clocks the line while it holds no valid sample.

The other gated clocks of the tile do not reach its ports. An accumulator clocked without a valid product adds zero, and a shift-chain half clocked outside its dump is loaded again before it is read. ``tb/corr_tile_tb_gates.sv`` binds a check into every clock-gate cell (``sg13g2_slgcp_1``) and derives from the bench's reference, for every edge, which gates may clock. The rules follow the Glenwood-CORR plan, Clock gating, applied to what the tile registered at the edge before:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - gate
     - may clock when the tile holds
   * - delay line
     - a valid sample in a delay-line register, its input register included
   * - auto products
     - a valid broadcast sample and a valid tap at some lag, or ``step_load``
   * - cross products
     - the same with ``cross_en`` high, or ``step_load``
   * - auto products of lag j
     - a valid broadcast sample and a valid tap j, or ``step_load``
   * - cross products of lag j
     - the same with ``cross_en`` high, or ``step_load``
   * - shift chain, auto half
     - ``step_load``, or the shift of dump word 0 to 63 of a step whose auto half is dumped
   * - shift chain, cross half
     - ``step_load``, or the shift of dump word 64 to 127 of a step whose cross half is dumped

Every gate may clock while ``rst_n`` is low. A gated clock edge at any other time fails the run, and so does a gate cell that its instance name does not place among the tile's 69 gates. The check runs as an extra bench of the tile's sign-off, built from the tile bench and this file with the same three runs, because the sign-off's design check refuses ``bind`` in the design's bench as it refuses a reference into ``dut``, and gate simulation flattens each netlist into one module with no cell instances. An extra bench counts for coverage and mutants, but neither at a release nor in gate simulation. The mutant build keeps the gate cells and their instance names, and there the check fails every tile mutant of the release draws that holds a gate enable on (Mutants out of reach).

Regression bench
----------------

The regression bench (``tests/regress/corr_regress_tb.sv``, ``make regress``) drives the top with bus timing and reset times that the scenario bench cannot place. It is an extra bench of the top's sign-off, written from the interface, with its own reference of the frame words, and it reaches nothing inside ``dut``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - done_stream
     - IRQ_ENABLE = 1, INT_STEPS = 64 and CTRL = 0x7, with no STREAM read while the frame's integration runs. IRQ_STATUS is read back to back, and a STREAM read is issued 0, 0, 1 and 3 cycles after the first read that returns done = 1, over four frames. The read must return the header after at most 56 wait states and never ERROR, and every frame must arrive whole and match the reference. The RTL before the mend of the delivering crossing fails at frame 0 with ERROR after one wait state.
   * - xfer_reset
     - a write of CTRL = 0xF after INT_STEPS = 128, with ``frst_n`` falling 1 ns after each ``cclk`` edge 0 to 44 after the write's data phase, which spans the capture. After each reset the registers must read their reset values and ``cfg_busy`` must clear in time. The assertion ``held_stable_at_capture`` in ``corr_cfg_xfer`` fails when the configuration word changes in the two ``cclk`` edges before a capture, and fails on the RTL before the holding register lost its reset.

Mutants out of reach
--------------------

Mutants of the following kinds change nothing at the ports of a bench run, or only in a case that no committed scenario may contain.

``signoff run --only bench,coverage,mutants`` of each level on commit 4115ad0 drew the same mutants as the release runs, and the designs' benches, which alone count at a release, caught 29 of 30 and 14 of 20 in the tile and 29 of 30 and 17 of 20 in the top, as before. With the gate checks added as extra benches the same draws give 30 of 30 and 19 of 20 in the tile and 29 of 30 and 18 of 20 in the top. Coverage stays at 100% of lines and branches in the tile and 99.05% and 99.21% in the top.

The tile's release run on the layout of release 1.3 (tile_release5) caught 29 of 30 and 15 of 20 with the design's bench. Its survivors are those of tile_release3 but ``cross_en_q`` never reset (below), whose proof of equivalence runs close to its time limit.

The top's release run of release 1.4 (eco_release1, commit 5a5e017) drew the same mutants as release 1.3's (top_release7), none of them in the new STATUS bit, and the design's bench caught 29 of 30 and 17 of 20 with the same survivors (7, 100, 103 and 112). Coverage is 99.05% of lines and 99.21% of branches. The new bit is held by the sign-off's planted fault instead (``tests/faults/bist_status_stuck.patch``, the bit read as 0), which fails the bist run in every sign-off run of the change.

The top's record run of release 1.5 (top_signoff15, commit f091fd4) drew 30 and 20 mutants of its RTL, and the design's bench caught 29 of 30 and 18 of 20, with coverage of 99.34% of lines and 99.61% of branches. Its survivors are kinds in the table below: bit 27 of a level counter's next value (7), the reset of a tile's dump counter (102) and BIST no longer holding ``dump_first`` (112). The release run (top_release8, commit 93be652) caught 29 of 30 and 17 of 20, with survivor 99, the reset term of an engine's port-register clock gate, besides those three. The layout with the taller engine strip gave the same counts and survivors in its record run (top_signoff17, commit 453c26e) and its release run (top_release9, commit 53ac99a).

With the ID register's revision in a module of its own (``corr_revision``), the top's draw changes in one mutant, a bit of the slave's read multiplexer that moves from bit 3 to bit 6 of the read value and is still caught by ahb_errors. No mutant falls in ``corr_revision``, which holds tie cells alone, and coverage stays at 731 of 738 lines and 250 of 252 branches. The top's function run then catches 29 of 30 and 18 of 20 with the gate check, and 29 of 30 and 16 of 20 with the design's bench alone. Only the gate check catches two of those 20, the reset term of the engine's port-register gate (below) and a tile's auto-product gate enable held on. A release run sets the second aside by rule and draws another.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reason
   * - level-count copy bits 25 to 27
     - need 2^25 valid edges in one integration, about 33.6 million cycles
   * - bit 27 of a level counter's next value
     - needs 2^27 = 134,217,728 edges of one code on one stream in one integration, so INT_STEPS of at least 524,288 and about 134.2 million cycles before the frame can be read. The bench simulates 7,000 to 9,400 cycles a second, so one such run takes 4 to 5.3 hours against its limit of 40 s.
   * - reset term of the engine's port-register clock gate
     - power only. The register loads the macro's read data, which the macro holds between reads, and each user takes it in the cycle after its read. With the term inverted the register also follows the BIST reads of port A (in the bist run first at cycle 619), but the next functional read loads it again before anything uses it. The whole bench passes with the term inverted on lane 3. The top's gate check fails it 8 edges after the release, where the gate of lane 3 clocks before any dump window, but only as an extra bench.
   * - reset of a tile's dump counter (``dumping``)
     - both dump halves are cleared during reset, so the counter gates nothing until the first step load before edge R + 16 reloads it. reset_both passes with the reset removed in ``u_tile_usb2``, where the counter stays at 1 through the reset from its random start. No gate enable changes either, so the gate checks pass too.
   * - BIST no longer holding ``dump_first``
     - the flag then takes ``first`` at a step decision during BIST, but BIST clears ``dump_active`` in the same cycle and the first decision after BIST loads both again. The engines' capture and fetch and the abandon check see ``dump_first`` only with ``dump_active`` at 1, and the engines' write pipeline is not clocked in between. In the bist run the flag differs from cycle 821 until the decision 256 cycles later, and the whole bench passes. The engines' gate enables see ``dump_first`` only through capture and fetch as well, so the gate check of the idle run does not see it either.
   * - tile clock-gate enables held on, or their reset terms changed (``u_auto_gate``, ``u_cross_gate``, ``u_line_gate``, the shift-chain gates, the test enable of a gate)
     - power only at the ports. Every accumulator then adds zero, or the shift chain is loaded again before it is read. The sign-off's own proof of these gives no verdict within its frame limit. The tile's gate check fails all six of them in the tile's release draw, each already in the corners run, and the top's gate check fails a root gate of a tile held on in the idle run, both only as extra benches.
   * - ``cross_en_q`` or ``load_q`` never reset in the tile
     - each is loaded again on every clock, also during reset, and nothing reads it while the reset holds the broadcast valid bit low. The sign-off's proof of ``cross_en_q`` needs about 18 s of its 20 s limit, so the mutant is proved equivalent in some runs and survives in others.
   * - reset term of the tile's delay-line gate
     - in the top's bench, shows only if invalid samples carry nonzero data, and the feeder presents 00 on invalid samples. The tile bench catches it (random and corners).

Limits
------

All twelve runs take 407,327 ``cclk`` cycles together. An integration lasts at least 64 steps (16,384 cycles), and the first one starts 272 cycles after the compute reset is released. A frame has ``must`` = 1 only if the run lasts 26 steps (6,656 cycles) past its end, so a run with one checked frame takes at least 23,300 cycles. A reset, BIST entry or overrun that disturbs a frame in delivery needs a whole integration before it, and a checked frame after it costs a second one, about 40,300 cycles in all. To keep the bench short, only reset_compute, bist and overrun read a frame after the disturbed one. The two BIST entries at the end of an integration add two integrations to the bist run (33,792 cycles), because their outcomes show in the sequence number and header of the next frame. They are part of the bist run and not a run of their own, since the sign-off takes at most twelve runs. The other disturbed frames are followed by register reads alone:

- the frame cut off by ``frst_n`` in reset_fabric. The ``overrun`` flag of the next header, and the end of the running integration once ``run`` = 0 arrives, are not checked.
- the frame cut off by the first compute reset of reset_xfer. The compute side's configuration after the sweeps that follow is seen only as ``cfg_busy`` and ``running`` in STATUS.

The header that follows a frame carrying ``overrun`` is not checked for a cleared flag. Cross products and USB switched on between integrations are checked in the new frame only (overrun), since the old frame is lost there. The idle run checks zero sums in one SRAM half. No frame is read between the two resets of reset_both. IRQ_STATUS bits that are set are cleared by writing 1 in reset_compute (done) and bist (done and ``bist``), while ahb_errors writes 1 with nothing set.

The bench runs on the RTL and, in the sign-off's gate simulation, on the final netlists, always in functional mode. Scan is checked apart, by shifting through every chain of the final netlists (``make scan-tile scan-top``). The chains hold every flop but the spare flops, 38 in each tile and 32 in the top, which hold no function; the BIST status synchronizer is on a chain like every other synchronizer. In release 1.4 that synchronizer's two stages were spare flops outside the chains, and the bist run's STATUS reads during BIST observed them and the spare NAND2 and MUX2 of the STATUS read path functionally (Glenwood-CORR plan, Release 1.4).
