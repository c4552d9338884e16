Glenwood-CORR design review
===========================

An independent review of the plan, given only the requirements and the plan, worked concrete cases through it and recomputed its budgets. The table keeps each fault that it could show, with its failing case, the fix now in the plan and the run that covers it, given as the ``+test`` name of a bench run or as a flow or sign-off check.

Rows 21 to 25 come from a review of the rebuilt floorplan, which worked from the requirements and the new Floorplan section of the plan alone. Rows 26 to 31 come from a review of release 1.1, its run records and its sign-off output, and rows 32 to 40 from a review of release 1.2. Row 41 is the change request of release 1.4, an RTL change after the freeze, and rows 42 to 47 come from a review of release 1.3.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 7 30 27 18

   * - #
     - finding
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - 1
     - ``tstb_sync`` mid-step
     - high
     - A strobe acting at once in cycle 200 of a step makes a step of 456 cycles, and lag 0 with all samples at +3 reaches 456 x 9 = 4,104, past the 13-bit limit of 4,095. Loading the shift chain at a strobe in cycle 40 instead overwrites dump words 40 to 127, 528 sums over the six tiles.
     - The strobe is registered and acts at the first step boundary at least 32 cycles later. Steps are always 256 cycles, and the integration ends there with its real step count and flag ``sync_end``.
     - sync_phase
   * - 2
     - one domain's reset corrupts the FIFO and the configuration
     - high
     - A compute reset in mid-frame takes the write pointer from 9 (Gray 01101) to 0, three bits at once. The reader can then see 27 entries of which 4 are real, and all later frames are 23 words off. After the reset the compute side runs with run = 0 while CTRL still reads 1.
     - Each reset, through its synchronized copy, clears both sides of the FIFO, the stream reader and the handshake. The fabric sends its whole configuration again after either reset, the FIFO restarts at a frame boundary, and each reset lasts at least 8 fclk cycles.
     - reset_compute, reset_fabric, reset_both, reset_xfer
   * - 3
     - a stream read holds the bus
     - high
     - After reset (run = 0) a STREAM read waits for a word that never comes. AHB-Lite has a single master, so software cannot even write run to end the wait. During an integration of 833,333 steps the read would wait 1.6 s.
     - A read waits only while a frame is in delivery, at most one dump window (about 51 fclk cycles). Otherwise it ends at once with ERROR, and a waiting read ends with ERROR when the compute domain enters reset.
     - ahb_errors, reset_compute
   * - 4
     - BIST hand-over
     - high
     - The macro allows no operation in the cycle before or after BIST_EN changes. The engines hold MEN high in about 135 of 256 cycles, so ``bist_en`` at a random cycle often breaks that rule. After BIST the integration went on over the test pattern with no flag.
     - Functional MEN is low for a cycle before BIST_EN reaches the macros and for a cycle after it falls, and the BIST MEN inputs are held low in the first and last cycle with BIST_EN high. BIST aborts the integration and the frame in delivery, which IRQ_STATUS and the next header (``bist``) report.
     - bist, MEN assertion in corr_sram
   * - 5
     - reader misaligned after an overrun
     - medium
     - With INT_STEPS = 64 the reader stalls after 500 words, and frame I is abandoned with 16 of its words in the FIFO. A reader that counts 785 words takes 269 words of frame I+1 into frame I, and all later frames are 269 words off.
     - STATUS gives the overrun flag and the index of the next stream word (0 is a header), and the next header carries ``overrun``.
     - overrun
   * - 6
     - first-step flag and bank on the wrong step
     - medium
     - The dump of step s is written during step s+1. Taken from the current step, the write without read falls on the dump seen in step 0 of integration N+1, which is step 63 of N, and each frame holds only its last step.
     - The flag and the bank are latched at the ``step_load`` of the dumped step and held through its dump window.
     - sustained, settings
   * - 7
     - run never takes effect
     - medium
     - After reset the timer applied settings only at an integration start. With run = 0 no integration starts, so a write of run = 1 had no effect.
     - run = 1 starts an integration at the first boundary at least 32 cycles after the compute side receives it. Clearing run and the other settings wait for the end of the running integration.
     - sustained, reset_compute
   * - 8
     - FIFO storage missing from the crossings
     - medium
     - The 16 x 33 storage is written on cclk and read on fclk and had no bound. Timed as related clocks, 7.5 ns and 20 ns edges come within 2.5 ns of each other (37.5 ns and 40 ns), which the read path cannot meet.
     - The storage read is listed with the crossings, qualified by the synchronized write pointer and bounded by ``set_max_delay 7.5 -ignore_clock_latency`` with the hold check removed.
     - signoff crossings, signoff constrained
   * - 9
     - tile outline too small
     - high
     - About 3,600 scan flops of 63.5 um2 take 229,000 um2, 39% of a 730 x 800 um tile on their own. The whole tile needs 354,000 to 395,000 um2, 61 to 68% of that outline against the limit of 58%.
     - The tile is planned at about 730 x 900 um (381,000 um2 of cells at 58%) and is resized from the first placement.
     - tile placement and utilization check
   * - 10
     - partial load above 40%
     - high
     - With one sideband and autocorrelations only, an active tile still clocks its delay line and its whole 1,664-flop shift chain for half of each step, 69% of its clocked flops at full load. With about 2,700 ungated top flops, partial load came to 41 to 42% of full load.
     - The shift chain is split into auto and cross halves, each with a root gate (53% of full-load clocked flops in an active tile). The top gates its engines, FIFO storage, BIST registers and level-count copy.
     - bench runs partial and sustained, then ``make check-power`` on the final netlists and parasitics (31.39% on run top_rebuild10)
   * - 11
     - top strips too large
     - medium
     - A die of 2,400 x 2,150 um leaves about 0.98 mm2 beside the tiles and SRAMs for 0.21 to 0.24 mm2 of top cells, a utilization of 21 to 25% against 52%.
     - The strips are sized from the top cell area at 52%, about 160 um together, in a die of about 2,310 x 2,300 um.
     - top placement and utilization check
   * - 12
     - Metal5 direction
     - medium
     - Metal5 is horizontal in this kit. Tile straps on Metal5 alone run parallel to the Metal1 rails and join none of them, so the grid check fails. North-south nets of the spine cannot cross the SRAMs on Metal5 either.
     - The tile grid has vertical Metal4 straps between the rails and the Metal5 straps. North-south nets of the spine pass through the gaps between SRAMs and the ends of the spine.
     - sign-off grid and ir checks of tile and top (both pass on runs tile_signoff7 and top_rebuild10)
   * - 13
     - INT_STEPS range
     - medium
     - A value of 932,068 or more lets a full-scale lag-0 sum of 2,304 a step pass 2^31 - 1. A value under 20 abandons each frame, since a frame takes about 20 steps to read.
     - A write outside 64 to 833,333 gets ERROR and leaves the register unchanged.
     - ahb_errors
   * - 14
     - tiles reset during scan shift
     - medium
     - The tiles take their reset from a register stage behind the synchronizer, which the scan bypass of the synchronizer did not cover. As a scan flop it follows the shifted data, and the tiles are reset in mid-shift.
     - ``scan_mode`` holds all resets inactive, the tile reset stage included.
     - scan shift simulation, ``make scan-tile scan-top`` (all fourteen chains pass on run top_rebuild10)

Later cases
-----------

Six further cases were found later by reading the plan. The first five were settled in the plan and the Glenwood-CORR interface before the RTL was written; the sixth was found in the RTL and fixed there, with its rule added to the interface.

.. list-table::
   :header-rows: 1
   :widths: 4 14 7 30 27 18

   * - #
     - finding
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - 15
     - a sync just after an integration end discards a full integration
     - high
     - With INT_STEPS = 64, a sync arrives in step 2 of integration N+1. Ending N+1 after 3 steps would swap the halves, and the first dump of N+2 would overwrite frame N after 4 pause windows, with only about 160 of its 785 words read. A whole integration of 122.9 us is lost.
     - An integration that a sync reaches before 64 steps restarts in the same half with no frame, and its final header carries ``restart``. Each integration that swaps the halves lasts at least 64 steps, which leaves at least 64 pause windows for a frame that needs about 20.
     - sync_phase
   * - 16
     - a settings change corrupts the old integration's last dump or the new one's first step
     - high
     - Cross products are switched off between integrations N and N+1. The last step of N is dumped during step 0 of N+1, so gating the cross half by the new setting drops 64 sums in each of the six tiles. A delay change that acts a few cycles late puts samples of the old alignment into the first step of N+1.
     - Settings apply from the first accumulate edge of the new integration. The feeders switch their delay taps two edges ahead, and ``cross_en`` travels with its sample and is latched into the tile with the dumped step.
     - settings
   * - 17
     - stale FIFO words read as a good frame after an overrun
     - high
     - Frame I is abandoned at word 500 with 16 of its words in the FIFO. A reader at index 500 reads them and then 269 words of frame I+1, header included, and obtains a 785-word frame that passes a length check.
     - FIFO words carry a header tag. A header read at an index other than 0 gets ERROR and stays in the FIFO with the index set to 0, and a non-header word at index 0 gets ERROR and is discarded. A reader that restarts at each ERROR realigns on the next header.
     - overrun
   * - 18
     - blanking applied after the alignment delay
     - high
     - With DELAY giving LSB X 15 cycles and LSB Y none, a blanking pulse at edge E applied at the delay outputs removes X samples taken 15 cycles before E and passes the X samples taken during the pulse as valid.
     - ``tstb_blank`` marks the port samples of the edge that samples it, and the mark travels with each sample through its alignment delay.
     - settings, idle
   * - 19
     - a compute reset completes a waiting stream read with stale data
     - medium
     - A STREAM read waits on an empty FIFO with both pointers at 5 when ``crst_n`` falls. If the fabric saw the cleared write pointer before the reset copy, 0 against 5 would look like 27 entries, and the read would end OKAY with a stale storage word. The frame in delivery is lost in any case and the next header realigns the reader.
     - The fabric copy of the compute reset is asserted synchronously, blocks pops and forces ERROR. The write pointer reaches the fabric through two more stages than that copy.
     - reset_compute, reset_xfer
   * - 20
     - an AHB transfer in the first cycles after the fabric reset is accepted and lost
     - medium
     - ``frst_n`` rises and the master writes INT_STEPS in the next ``fclk`` cycle. The slave's registers leave reset through a two-stage synchronizer, so the address phase meets them in reset, HREADYOUT is 1, and the write ends OKAY with no effect. Holding HREADYOUT low in reset is not enough, since another slave can drive HREADY high in the address phase.
     - An address phase taken before the slave's registers leave reset is held in address flops that only ``frst_n`` clears, its data phase waits with HREADYOUT low, and the transfer is carried out at the first edge out of reset.
     - reset_fabric
   * - 21
     - the engine strip is far denser than the 52% target
     - high
     - At the 460,375 um2 of cells of run top_eco, the rebuilt floorplan's 2,269.92 x 317.52 um engine strip would be 64% full. The 52% holds only over the free area, which also counts the tile channels, the SRAM gaps and row ends and the spaces between tile and SRAM rows (251,118 um2 without cells). At the die-area limit the strip can be at most 340 um, or 60%.
     - The specification measures utilization over the free area that the tiles, SRAMs and halos leave, and its die-area limit holds the strip to this height, so the strip density stands. The utilization check prints the density outside the keep-outs, and routability is judged where it matters, at global routing of the rebuilt top.
     - check-utilization; global route of the route stage
   * - 22
     - no skew budget for the hold of the delay line between tiles
     - high
     - The delay line leaves one tile and enters the next across a 40 um channel, a data path of about 0.15 to 0.25 ns at the fast corner. The flat skew limit allows 0.6 ns, and with ``cclk`` entering from the west the tile further east can be clocked later, which is the direction that breaks hold. The channels hold no cells and the tiles are hardened.
     - The six tile clock pins hang on one macro tree that balances them with the tile's insertion from its table at the pin's edge, and the eco round trims the skew on the routed parasitics. Each tile registers the line at both pins, and flat timing times the whole path through both tiles with their netlists and parasitics.
     - check-flat (hold at the fast corner), check-skew
   * - 23
     - the compute tree's reach and the sample-input hold
     - medium
     - From the west pin to the clock pin of tile 2 is about 2.2 mm, so the insertion delay reaches 2.7 to 3.6 ns at the slow corner. With 3.0 ns of sample input delay, a latency near 3 ns leaves no hold margin at the sample registers, and on-chip variation over the long unshared path eats into the 0.6 ns skew.
     - The Top clock trees section plans one root for each half of the strip at the west end beside the pin, with the tiles on the macro tree and the SRAM clock pins taken off it. The port budgets of every mode are timed at both corners, and the skew among the port registers is a check of its own.
     - signoff timing (func and shift, slow and fast), cclk port skew, check-skew
   * - 24
     - no power plan for SRAM rows against the tile rows
     - medium
     - The section gives no strap widths, no split of the 3% drop between the levels, and no strap over the strip. The strip's cells are about 1.2 mm from the ring, and Metal5 over the SRAMs carries both the straps on their Metal4 supply pins and the signals that pass over them.
     - The Power grid section splits the drop as 1.5% in the tile and 1.5% at the top, with TopMetal1 and TopMetal2 straps of 4 um at a 50.4 um pitch over the whole die, a via stack to the Metal1 rails of the strip, and Metal5 straps of 2 um at a 20.16 um pitch over each SRAM, which leave about 80% of Metal5 to signals. TopMetal2 spacing is measured on the final layout.
     - signoff ir, check-tm2
   * - 25
     - the delay-line inputs of tile 0 cross a row and face the core edge
     - medium
     - The feeders in the strip drive the five ``dly_in`` pins of tile 0 in each sideband. Those nets must pass the west end of the SRAM row, and the Metal3 pins lie on the tile's west edge, which is the core edge, so they can be reached only from the margin west of the core.
     - The nets come up the 13.6 um west end of the row and reach the pins through the 20.16 um margin west of the core, which holds only the TopMetal1 and TopMetal2 ring, so the router may use it. The Floorplan section counts them with the nets across the rows.
     - detailed route of the route stage (no open net), signoff lvs
   * - 26
     - the tile's control mutants stand exactly at the bar, and the survivors are the gates that the idle power target rests on
     - medium
     - Five of the tile's six surviving control mutants of the release draw hold a lag cell's gate enable on or change its reset term, and the bench passes, since an accumulator clocked without a valid product adds zero. The idle power target depends on exactly these gates.
     - The tile bench and the top's idle run judge every gated clock edge against the plan's Clock gating table through checks bound into each clock-gate cell. The sign-off's design check refuses ``bind`` in a design's own bench, so the checks run as extra benches, which count for the mutants of every run but not at a release.
     - extra benches ``tb/corr_tile_tb_gates.sv`` (sustained, random, corners) and ``tb/corr_tb_gates.sv`` (idle); signoff mutants
   * - 27
     - a project check that cannot judge
     - low
     - check-clock-slew printed N/A and passed on every run, because no SDC sets a clock-path slew limit.
     - The specification gives no clock-path slew limit, so the check is removed. The sign-off judges clock-pin slew at the typical corner and every pin against Liberty.
     - signoff clocks, signoff electrical
   * - 28
     - the eco's repair round routed differently on two runs of the same inputs
     - medium
     - Runs clean_make2 and top_rebuild8 agreed byte for byte up to the repair round's detailed route and differed from its second iteration on.
     - A repair run after a detailed route in the same session did not repeat (2 of 8 replays), through the incremental global route inside repair_timing; alone in a fresh session it did. The eco and the finish stage now run each repair in a session of their own, and two make runs of the top gave the same databases byte for byte (run record corr_top_fill, sections Repeatability and Repair steps in sessions of their own).
     - runs top_fill2 and clean_make5, compared byte for byte
   * - 29
     - antennas listed as closed while the tile inputs were not judged
     - medium
     - The tile's abstract had no antenna values, so the top's antenna check never saw the gates behind the tile inputs.
     - The abstracts of both levels carry gate, diffusion and partial areas (integration notes, Antenna values), and the top's check judges all 120 tile inputs.
     - signoff antenna of the top, check-handoff-lef
   * - 30
     - the top's scan chains are unbalanced
     - low
     - Chain 8 carried the top's 3,869 compute flops and the eight chains through the tiles 2,679 to 2,682, and the longest chain sets the tester time.
     - The placement stage gives 132 of the top's compute flops to the end of each tile chain and 2,813 to chain 8 (plan, Modes and scan).
     - placement check (scan_chains), scan shift of all chains
   * - 31
     - the time of a plain ``make signoff`` is not given
     - low
     - ``make signoff`` at its default of four threads took 3 h 02 min from a clean checkout of commit 4115ad0, where the README gave only the 2 h 22 min of ``make THREADS=6``.
     - The README gives the time of the command as its Use table states it: 3 h 02 min for release 1.1, and 2 h 40 min 53 s for release 1.2 (run clean_make5, beside other runs, exit 0).
     - README, Release sections; run clean_make5
   * - 32
     - BIST at the end of an integration
     - medium
     - The interface did not say what a BIST rise in the dump window of an integration's last step does, and the model refused BIST within 220 cycles of an integration end, so no run covered it. With BIST from A(m) + 2 to A(m) + 130 and the timer's BIST clear of ``dump_active`` removed, the aborted integration ended with a frame and a done event and took sequence number 0, and no run failed.
     - The interface states the design's behaviour (BIST): a rise sampled at A(m) + 131 or earlier aborts the integration as running, with no frame, number or done event, and from A(m) + 132 on the frame is finished, keeps its number and done event, and is abandoned. The model follows, and the bist run places BIST inside that window. The mutant "BIST clearing dump_active", made by hand, fails the bist run at cycle 35106.
     - bench run bist (BIST from 34874 to 35002, IRQ_STATUS read at 35100, frame 1)
   * - 33
     - no spare cell and no revision that metal alone can change
     - medium
     - Release 1.2 had no cell on the die free for an edit, and synthesis folded the ID register's revision (0x01) into the read logic, so a fault found late could be mended only by a new base-layer set.
     - Both levels carry clusters of spare cells (plan, Spare cells), and the revision comes from one tie cell per bit (``corr_revision``, an RTL change after the freeze for this finding) with a spare tie of the other value beside each. ``make top-metal-eco`` makes a metal-only change and ``signoff/corr_top_eco.toml`` judges it with ``[frozen]`` (plan, Metal-only changes).
     - placement checks (spare_cells), ``make check-spares``, the metal-only trial run top_eco_trial1 with ``signoff --only frozen``
   * - 34
     - the skew growth of the top's repair round was not traced
     - low
     - In run top_fill2 the compute skew grew from 0.458 to 0.506 ns in the repair round, against 0 ns in top_fill1, and the cause was not named.
     - ``make skew-trace`` traced it to the tile trunk ``cclk_tiles1``, which the antenna passes after the repair moved from Metal5 to Metal3 (coupling 106 to 166 fF), delaying the LSB tiles by 48 to 50 ps; a replay of those passes in a fresh session kept the trunk (0.459 ns). The repair round of the rebuild is traced in the run record corr_top_spares. The antenna passes still run in the repair round's session, which is recorded, not changed, in this release.
     - ``make skew-trace`` on the rounds of top_fill2 and of the rebuild
   * - 35
     - the tile's hold margin at sign-off
     - medium
     - The tile's fast-corner hold was +0.0005 ns on the sign-off's extraction (tile_signoff8), since the eco repaired to 0.03 ns on parasitics with fill, which the sign-off does not read.
     - The tile's repair aims at 0.06 ns (plan, Timing budgets; the sign-off read 0.03 ns less), and the sign-off now finds +0.037 ns.
     - signoff slack of the tile (tile_signoff9, tile_release5)
   * - 36
     - chain ends moved by the finish stage
     - low
     - The top's placement stage kept only synchronizer first stages off chain ends, and the finish stage moved the flops that ended chains 0 and 6 on ``u_cfg_xfer.cfg_c``.
     - The placement stage keeps every register that takes data from the other domain off a chain's end (``scan_end_excluded``), and its check judges both kinds; the finish stage no longer moves chain ends.
     - placement check (scan_chains), scan shift of all chains
   * - 37
     - the tile's eco repaired inside its first session
     - low
     - A second repair round of the tile would have shared its session with a detailed route, which did not repeat at the top.
     - A tile eco round after the first repairs in a session of its own, from the database and extraction saved at the round's start. A session resumed at round 0 from the saved round gave the tile's final database byte for byte (run tile_resume1), and two make runs gave equal tiles.
     - runs tile_resume1 and clean_make7, compared byte for byte
   * - 38
     - stale excerpts
     - low
     - runs/excerpts held the top's sign-off of release 1.1 (top_signoff10) and the tile's release of release 1.1 (tile_release3) while the README cited release 1.2's runs.
     - Every excerpt of a sign-off, release or own-check run follows the runs that the README cites for release 1.3; the first-DRC and skew-trace excerpts name their runs.
     - runs/excerpts
   * - 39
     - the layout picture hides the floorplan
     - low
     - Under the fill, the SRAM rows and the engine strip could not be told from the tiles in the README's picture.
     - ``flow/corr_top/routed_picture.py`` leaves the fill out and draws the tile and SRAM outlines in colour under the top's own wires.
     - ``make doc-picture``
   * - 40
     - the tile's Activ density at its minimum
     - medium
     - The tile's Activ density was 35.08%, 0.08 points over the kit's minimum of 35%, with no room for Activ fill in its rows.
     - Decap cells in the longer runs of filler, each between one-site fillers, raise it to 36.71% (plan, Metal fill, margin of at least one point).
     - signoff drc of the tile with density (tile_signoff9)
   * - 41
     - no fabric-side view of BIST
     - medium
     - A frame read while the BIST port holds the SRAMs returns nothing, and the fabric has no register that shows that BIST holds them.
     - STATUS bit 5 ``bist_active``, the macros' BIST_EN through a two-stage fabric synchronizer, and revision 0x02, made on release 1.3's base layers by a metal-only change (plan, Release 1.4). An RTL change after the freeze, for this change request alone. From release 1.5 the synchronizer is ordinary logic (row 53).
     - bist run (every STATUS read and probes at each BIST edge), planted fault ``tests/faults/bist_status_stuck.patch``; signoff of the change (eco_signoff1, eco_release1)
   * - 42
     - clean checkout not of one commit
     - medium
     - Run clean_make7 was moved on to two later commits during its run and held paused for 27 minutes, yet release 1.3's status listed a clean-checkout ``make signoff`` as closed.
     - The README says what ran. Release 1.4's clean-checkout run starts from the release commit and is neither moved nor paused.
     - clean_make8
   * - 43
     - BIST edge only in scratch probes
     - medium
     - The outcome of a BIST rise at A(m) + 131 against A(m) + 132 was found by probes that no committed run repeats.
     - The bist run has a rise sampled at A(m) + 131 of the integration that ends at 34,872 and one at A(m) + 132 of the one that ends at 51,768, and checks frames, sequence numbers, done, the bist flag and STATUS bit 5 at the ports. It is part of the bist run, since the sign-off takes at most twelve runs.
     - bist
   * - 44
     - overrun after a BIST cut masked
     - low
     - The model left ``overrun`` open for a frame that BIST cut off, so the bench never compared it.
     - The model gives 0 for that frame, in the next header and in IRQ_STATUS, and the bist run compares IRQ_STATUS unmasked after the cut.
     - bist
   * - 45
     - worst paths not named
     - low
     - The run records gave worst slacks but not the paths, so an edit could not be checked against them.
     - ``make worst-paths`` names the three worst setup paths at the slow corner and hold paths at the fast corner with their cells. The change touches none of them, and their slacks are the same before and after.
     - worst-paths on releases 1.3 and 1.4 (run record corr_top_release14)
   * - 46
     - skew margin of 5 ps
     - medium
     - The compute skew is 0.595 ns against 0.6 ns, and the plan did not say where it comes from or how to recover margin.
     - The plan splits it into the tile's own 0.399 ns and the top's 0.196 ns and gives the balancing for the next full rebuild (plan, Timing budgets), which release 1.5 builds (plan, Top clock trees). Release 1.4 had no rebuild.
     - check-skew (own_eco2), plan
   * - 47
     - metal-only stage gaps
     - medium
     - The metal-only stage had no timing report, its jumper repair and the router's DRT-0206 were never reached, and no change was signed off in full.
     - The stage times its result and stops on a negative slack. Release 1.4 is signed off in full. Its route needed no jumper and met no DRT-0206, so both stay listed as not reached.
     - top_eco4, eco_signoff1, eco_release1
   * - 48
     - stale power figures
     - medium
     - The Power and low-flip checks document, section Standard-cell power, gave 369.5 mW, 3.4% and 29.4% from the top's synthesized netlist and named no run, while release 1.4's figures were 388.06 mW, 5.88% and 31.37% from the final netlists.
     - The section gives release 1.5's figures from the final netlists of both levels with the run that made them, and the breakdown by unit and group before and after. The document's other tables were held to their runs.
     - check-power and power-breakdown (own_rebuild11, power_rebuild11)
   * - 49
     - utilization check too kind
     - medium
     - The check passed 55 to 59% for the tile's 58% and 49 to 53% for the top's 52%.
     - It holds the tile to 57.5 to 58.5% and the top to 51 to 53%, and fails on release 1.4's figures (58.87% and 50.50%).
     - check-utilization (own_rebuild11); its run on release 1.4 (excerpt utilization_bands_release14)
   * - 50
     - worst setup paths in one adder
     - medium
     - The three worst setup paths of release 1.4 were the engines' read-modify-write adds, 30 cells from the read register to the write data, which repair kept upsizing.
     - The low add and the runs above it are prefixes whose joins synthesis keeps (33 to 17 cells deep in the engine's own synthesis), and each engine copies the dump's first flag and bank beside itself, since the timer's net to the six engines' gate enables came next. An RTL change after the freeze, with the worst paths as its reason.
     - worst-paths before and after (run record corr_top_release15), top_trial15a to top_trial15c
   * - 51
     - bench time near its limit
     - low
     - ``tests/run_bench.sh`` took 42 s for the twelve runs on the development machine, against the sign-off's 27 s and its limit of 40 s.
     - Each sign-off run of this release records the sign-off's own bench time in the run record and in runs/runs.csv.
     - tile_signoff11, top_signoff14, tile_release6, top_release8
   * - 52
     - release 1.4's rows
     - low
     - The frozen check's 'tool:' row and the unscanned synchronizer belonged to release 1.4's metal-only change.
     - The row leaves signoff/pending, the synchronizer is ordinary logic in the scan chains, and release 1.4's history stays in its README section.
     - scan-top (own_rebuild11), signoff/pending
   * - 53
     - release 1.5 change request
     - medium
     - Every mask changes in the full rebuild, so the revision must change, and the BIST status synchronizer that release 1.4 built from spare flops should be ordinary logic in the scan chains.
     - Revision 0x03 (ID 0x434F5203) and ``u_bist_active_sync`` synthesized with the rest of the top; the define that gave release 1.3's text leaves the RTL. An RTL change after the freeze, for this change request.
     - ahb_errors, bist and reset_compute runs (ID), scan-top (own_rebuild11)
   * - 54
     - lag register power
     - medium
     - Release 1.4's breakdown gave the tiles' lag registers 147.9 mW of 388.1 mW, and bit 0 of every sum toggled at every valid product.
     - Every product is odd, so XX and YY, and XY and YX, share one flop for bit 0. A trial of gates of their own for the upper sum bits saved nothing (389.6 mW) and is not kept. An RTL change after the freeze, with the breakdown as its reason.
     - power-breakdown (power_release14, power_upper_gates, power_parity, power_rebuild11), tile bench
