Power and low-flip checks
=========================

Two of the project's own sign-off scripts take their activity from the self-checking testbench. ``check-power`` computes the standard-cell power of the whole macro at the typical corner for the idle, partial and sustained runs and holds the two ratios to the specification's limits. ``check-low-flip`` lists every flop bit that never toggles in the twelve bench runs and decides each by long runs of its module with held inputs and by IC3. Both are defined in ``checks/power.mk``.

Activity bench
--------------

``checks/activity/activity_tb.sv`` instantiates ``corr_tb`` unchanged and writes a SAIF file of the design with Verilator's ``--trace-saif``. It is built by ``checks/activity/bench.sh`` with the sign-off bench's options and the kit's SRAM and cell models. The trace starts in one of two ways.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - window
     - traced span
   * - ``integrations``
     - From the start of the first integration to the start of the first integration that the run does not finish, so the window holds whole integrations only and the start-up before the first integration is skipped. The simulation stops at the window's end.
   * - ``reset``
     - From the first release of ``crst_n`` or ``frst_n`` to the end of the run, so reset values count as values held.

An integration starts at the edge where ``u_timer`` loads the first step of a running integration (``step_load``, ``first`` and ``run`` all high). Tracing the testbench's own tasks trips an internal error in the installed Verilator 5.046, so ``checks/activity/trace.vlt`` traces the design only and keeps the testbench's variables public.

Verilator's SAIF writer numbers the bits of every vector from zero, whatever its declared range (``current_header[31:2]`` appears as bits 0 to 29). The scripts restore the declared index from the RTL as Yosys elaborates it with its hierarchy kept (``checks/activity/rtl.py``).

Standard-cell power
-------------------

``checks/power.tcl`` runs in OpenSTA on the flat netlist, the top's netlist with the tile's netlist linked under each of the six ``corr_tile`` instances. It uses the final netlists ``build/*/final.v`` where they exist and the synthesized ``1_synth.v`` otherwise, with the extracted ``final.spef`` of a final netlist read for every instance of it. Nets without parasitics take the library's default wire load (``1k``). The corner is ``typ_1p20V_25C``, the clocks are those of ``constraints/corr_top_func.sdc`` (``cclk`` 7.5 ns, ``fclk`` 20 ns), and the SRAM macros' own power is left out.

Register names survive synthesis as instance names with a suffix (``u_timer.phase[3]$_DFF_PN0_``). Every register output of the netlist therefore takes the toggle density and duty of its RTL register, every clock gate output takes the ``gclk`` of its ``corr_clock_gate``, and the SRAM outputs and the input ports take theirs. OpenSTA propagates activity through the remaining logic. The check fails when a netlist register has no RTL activity, because the netlist then comes from other RTL than the bench ran.

.. list-table:: Standard-cell power at the typical corner (mW)
   :header-rows: 1
   :widths: 14 14 24 12 12 12 12

   * - figure
     - run
     - window (cycles)
     - internal
     - switching
     - leakage
     - total
   * - P_full
     - ``sustained``
     - 310 to 49462, integrations 0 to 2
     - 259.7
     - 109.7
     - 0.03
     - 369.5
   * - P_idle
     - ``idle``
     - 310 to 16694, integration 0
     - 10.6
     - 1.8
     - 0.03
     - 12.5
   * - P_partial
     - ``partial``
     - 310 to 16694, integration 0
     - 77.7
     - 31.0
     - 0.03
     - 108.7

.. list-table:: Ratios against the specification's limits
   :header-rows: 1
   :widths: 40 20 20 20

   * - ratio
     - measured
     - limit
     - result
   * - P_idle / P_full
     - 3.4 %
     - 15 %
     - pass
   * - P_partial / P_full
     - 29.4 %
     - 40 %
     - pass

The figures were computed from the tile's final netlist and parasitics and the top's synthesized netlist, so the top's clock tree, buffers and wires are not in them and they are estimates. 26,469 of the 154,075 nets took their activity from the RTL simulation: the outputs of 25,450 registers, 462 clock gates, 384 SRAM outputs and 173 input ports. The idle and partial runs finish one integration, which has no readout of an earlier frame, while the sustained window holds two readouts.

Low-flip flops
--------------

The method follows the reference document Hardware Trojan detection by low-flip signal properties (Section 2, extraction of constant properties from simulation traces, and Section 3, their formal verification). ``checks/low_flip.py`` reads the ``reset`` traces of all twelve runs. A flop bit never toggles when it holds one value through the whole window of every run, and the same value in all of them. Each such bit is then decided on the RTL module that holds it, with the module's children flattened from the elaborated RTL. Instances of one module with one set of parameters are checked once.

Most of these bits are high bits of counters that take up to 2^27 cycles to reach, far deeper than a model checker gets. The module is therefore run first, and only the bits that the runs leave alone go to the model checker.

Held-input runs
~~~~~~~~~~~~~~~

Each line of ``checks/low_flip/runs.txt`` gives a module, a run name, a cycle count and the inputs that are held after reset. The other inputs stay at 0, an input given as ``toggle`` changes in every cycle, all clocks toggle with one period, and every reset input is low for the first four cycles. The bench is built by Verilator from the module as Yosys flattens it, with the clock gate model of the proof (``checks/low_flip/clock_gate.v``), and the registers under check are brought out as ports. A bit that leaves its held value in a run is not constant, and the run from reset is its witness. A run may take at most 900 s. A bench that cannot be built or a run that does not finish makes the check fail, and the bits of that run still go to the model checker.

.. list-table:: Held-input runs
   :header-rows: 1
   :widths: 14 16 16 54

   * - module
     - run
     - cycles
     - inputs held after reset
   * - ``corr_timer``
     - ``long``
     - 134,218,752
     - ``cfg_valid`` and the run bit set, INT_STEPS 1,048,575, so ``steps`` and ``dump_steps`` pass bit 19.
   * - ``corr_timer``
     - ``short``
     - 70,000
     - ``cfg_valid`` and the run bit set, INT_STEPS 1, so a frame ends at every step and ``seq`` wraps.
   * - ``corr_feeder``
     - ``level_0`` to ``level_3``
     - 134,217,792 each
     - ``run``, ``enable`` and ``count_copy`` set, both sample inputs and ``read_sel`` at the run's level, ``count_bank`` and ``read_bank`` toggling. The level's X and Y counters pass bit 27, and both copies and ``count_word`` follow them.

Model checking
~~~~~~~~~~~~~~

Every bit that no run moves goes to IC3 (``pdr`` in ABC). Yosys writes one AIGER model for each module with an output for each bit, complemented where the held value is 1, so the bit is constant exactly when its output never rises. ABC extracts the sequential cone of one output (``&cone``), which keeps only the flops that feed the bit, and runs ``pdr`` on it. A cone without flops, which is left when Yosys folds a register into a constant, is decided by a SAT check (``iprove``). The model has these settings:

* every input free, every clock free and independent (``clk2fflogic``), and every reset input asserted in the first step,
* ``scan_mode`` and ``scan_en`` held at 0, so the check covers functional operation,
* the clock gate cell replaced by the latch model and the SRAM macro left free,
* flops without a reset starting at any value,
* at most 120 s for one bit.

A frame of a counterexample is a step of the ``clk2fflogic`` model, in which a clock cycle takes two. A proof that reaches its time limit is undecided, never constant. IC3 alone does not reach the counters. In a trial on ``corr_timer`` with 30 s for each bit it found the seven INT_STEPS bits at frame 536 and left all 33 counter bits undecided.

Results
~~~~~~~

Of the 25,625 flop bits of the RTL, 891 never toggle. The runs show 784 of them to be not constant, and IC3 finds a counterexample for each of the other 107 within 8 frames and in under a second. No bit was proved constant and none is undecided. The whole check took 222 s with two jobs, and the longest run took 67 s.

.. list-table:: Engines on the same RTL and traces
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - engine
     - proved constant
     - not constant
     - undecided
     - time
   * - ``yosys sat -tempinduct``, 30 steps, 300 s for a register
     - 0
     - 109
     - 782
     - 448 s, two jobs
   * - held-input runs, then IC3 with 120 s for a bit
     - 0
     - 891
     - 0
     - 222 s, two jobs

.. list-table:: Flops that never toggle in the twelve runs
   :header-rows: 1
   :widths: 18 30 6 18 28

   * - module
     - register bits (instances)
     - value
     - result
     - meaning
   * - ``corr_lag``
     - ``xx_acc[12]``, ``yy_acc[12]`` (``g_lag[0]`` of ``u_tile_lsb0`` and ``u_tile_usb0``)
     - 0
     - not constant, IC3 frame 2
     - Sign bits of the lag-0 autocorrelation sums. A lag-0 product is a square (1 or 9), so the sum is never negative and stays at most 2,304 in a step. The bit is constant in the macro, and only the module check, with the broadcast and the tap as independent inputs, can set it.
   * - ``corr_ahb``, ``corr_cfg_xfer``
     - ``ctrl[1]``, ``held[1]``, ``cfg_c[1]``
     - 1
     - not constant, IC3 frames 2 to 8
     - The LSB enable, which every run keeps set.
   * - ``corr_ahb``, ``corr_cfg_xfer``
     - ``int_steps``, ``held``, ``cfg_c`` at INT_STEPS bits 17, 16, 14, 11, 7, 3, 1
     - 0
     - not constant, IC3 frames 2 to 8
     - INT_STEPS bits that no run writes as 1.
   * - ``corr_ahb``
     - ``held_size[2]``
     - 0
     - not constant, IC3 frame 0
     - Size bit 2 of the held address phase, which has no reset. No run makes a transfer wider than 32 bits.
   * - ``corr_timer``
     - ``int_steps`` at the same bits
     - 0
     - not constant, run ``long``, cycle 271
     - The same bits. The timer copies INT_STEPS only when an integration starts.
   * - ``corr_timer``
     - ``steps[19:6]``, ``dump_steps[19:7]``, ``seq[7:2]``
     - 0
     - not constant, runs ``long`` and ``short``, cycles 1,431 to 134,217,999
     - High bits of the step and frame counters. No run lets an integration pass 64 steps or delivers more than four frames after a reset.
   * - ``corr_readout``
     - ``current_header``, ``waiting_header`` (sequence and step-count bits), ``count_word[27:14]``
     - 0
     - not constant, IC3 frames 2 to 4
     - The same counter bits in the frame header, and level counts of 16,384 or more.
   * - ``corr_feeder``
     - ``level_count``, ``g_copy[*].copy`` and ``count_word`` at bits 14 to 27 of every count, and some lower copy bits (``u_feeder_lsb``, ``u_feeder_usb``)
     - 0
     - not constant, runs ``level_0`` to ``level_3``, cycles 9 to 134,217,735
     - High bits of the level counters, their copies and the registered read word, which only integrations longer than 64 steps reach, and low bits of single level counts that the runs' sample patterns never set at an integration end.
   * - ``corr_fifo``
     - ``g_entry[4]`` to ``g_entry[14]``, ``word[32]``
     - 0
     - not constant, IC3 frame 0
     - The header tag of these FIFO entries. The storage has no reset, so any value is possible at power-up (the value seen is the simulated one), and no run wrote a header word to these entries.

Candidates for gating or removal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No flop was proved constant, so the check names no flop to gate, tie or remove. The registers in the table are also needed in the macro. INT_STEPS goes up to 833,333, so a level count reaches 213,333,248 (bit 27), ``steps`` reaches 833,332 (bit 19) and ``seq`` wraps. The configuration bits are written by software, and the header tags and ``held_size`` have no reset. All of them are kept.

The lag-0 sign bits are the exception. They are constant in the macro by the argument in the table, but the module check cannot show it. The macro's own cone of ``u_tile_lsb0.g_lag[0].u_lag.xx_acc[12]`` has 970 flops in the ``clk2fflogic`` model. IC3 on it was stopped undecided at frame 201 after 600 s. A gate-level abstraction (``&gla``, 400 s) kept 78 of the flops and saw no change in the first 648 frames of the full cone, and IC3 on the abstraction returned a counterexample at frame 941 that was not replayed on the full cone, so the bit stays unproved. The bits are kept, because the tile is one hardened block at every position and removing them needs a tile variant.

Self-tests
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - bad input and expected outcome
   * - ``checks-power-selftest``
     - The idle activity is replaced by the sustained one. ``check-power`` must fail, and does with an idle ratio of 100 %.
   * - ``checks-low-flip-selftest``
     - A scratch copy of the RTL gets a planted flop in ``corr_event_sync`` (``planted <= planted & synced``, reset to 0). After the ``idle`` and ``reset_both`` runs it must be reported as never toggling and proved constant in all three instances, and a planted 20-bit counter must have its bit 19 reached by a run of 1,048,676 cycles. Both hold: the flop is proved by IC3 on its cone, and bit 19 is reached at cycle 524,291.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make check-power``
     - ``build/power/report.txt``, fails when a ratio is over its limit or a figure cannot be computed
   * - ``make checks-power-selftest``
     - fails unless ``check-power`` fails on the doctored activity
   * - ``make check-low-flip``
     - ``build/low_flip/report.txt``, one line for each flop bit that never toggles, fails only when a check cannot run
   * - ``make checks-low-flip-selftest``
     - fails unless the planted flop is proved constant and the planted counter's top bit is reached
