Power and low-flip checks
=========================

Two of the project's own sign-off scripts take their activity from the self-checking testbench. ``check-power`` computes the standard-cell power of the whole macro at the typical corner for the idle, partial and sustained runs and holds the two ratios to the specification's limits. ``check-low-flip`` lists every flop bit that never toggles in the twelve bench runs and puts each to a SAT check of constancy from reset. Both are defined in ``checks/power.mk``.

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

The method follows the reference document Hardware Trojan detection by low-flip signal properties (Section 2, extraction of constant properties from simulation traces, and Section 3, their formal verification). ``checks/low_flip.py`` reads the ``reset`` traces of all twelve runs. A flop bit never toggles when it holds one value through the whole window of every run, and the same value in all of them. Each such register is then checked with ``yosys sat -tempinduct`` on the RTL module that holds it, with the module's children flattened and these settings:

* every input free, every clock free and independent (``clk2fflogic``), and every reset input asserted in the first step,
* ``scan_mode`` and ``scan_en`` held at 0, so the check covers functional operation,
* the clock gate cell replaced by a latch model (``checks/low_flip/clock_gate.v``) and the SRAM macro left free,
* at most 30 steps (a clock cycle takes two) and 300 s for one register.

Instances of one module with one set of parameters are checked once. A counterexample marks the bits that changed in it, and the rest are checked again. A register that is neither reached nor proved inductive within the limits is undecided.

Of the 25,505 flop bits of the RTL, 862 never toggle. None was proved constant, 108 are not constant, and 754 are undecided.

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
     - not constant, 3 steps
     - Sign bits of the lag-0 autocorrelation sums. A lag-0 product is a square (1 or 9), so the sum is never negative and stays at most 2,304 in a step. The bit is constant in the macro, and only the module check, with the broadcast and the tap as independent inputs, can set it. The tile is one hardened block at every position, so removing the bit needs a tile variant.
   * - ``corr_ahb``, ``corr_cfg_xfer``
     - ``ctrl[1]``, ``held[1]``, ``cfg_c[1]``
     - 1
     - not constant, 3 to 8 steps
     - The LSB enable, which every run keeps set.
   * - ``corr_ahb``, ``corr_cfg_xfer``
     - ``int_steps``, ``held``, ``cfg_c`` at INT_STEPS bits 17, 16, 14, 11, 7, 3, 1
     - 0
     - not constant, 3 to 8 steps
     - INT_STEPS bits that no run writes as 1.
   * - ``corr_timer``
     - ``int_steps`` at the same bits
     - 0
     - undecided
     - The same bits. The timer copies INT_STEPS only when an integration starts, more than 256 cycles after reset.
   * - ``corr_timer``
     - ``steps[19:6]``, ``dump_steps[19:7]``, ``seq[7:2]``
     - 0
     - undecided
     - High bits of the step and frame counters. No run lets an integration pass 64 steps or delivers more than four frames after a reset.
   * - ``corr_readout``
     - ``current_header``, ``waiting_header`` (sequence and step-count bits), ``count_word[27:14]``
     - 0
     - not constant, 3 to 5 steps
     - The same counter bits in the frame header, and level counts of 16,384 or more.
   * - ``corr_feeder``
     - ``level_count`` and ``g_copy[*].copy``, bits 14 to 27 of every count and a few lower copy bits (``u_feeder_lsb``, ``u_feeder_usb``)
     - 0
     - undecided
     - High bits of the level counters and their copies, which only integrations longer than 64 steps reach.
   * - ``corr_feeder``
     - ``g_copy[1].copy[85]`` (``u_feeder_usb``), ``g_copy[1].copy[87]`` (``u_feeder_lsb``) and a few more low copy bits
     - 0
     - not constant, 11 to 23 steps, or undecided
     - Low bits of single level counts that the runs' sample patterns never set at an integration end.
   * - ``corr_fifo``
     - ``g_entry[4]`` to ``g_entry[14]``, ``word[32]``
     - 0
     - not constant, 1 step
     - The header tag of these FIFO entries. The storage has no reset, so any value is possible at power-up (the value seen is the simulated one), and no run wrote a header word to these entries.

No flop was found that can be removed from the RTL as it stands. The lag-0 sign bits are real constants of the macro. Every other entry shows a register that the runs never exercise, so the testbench would need longer integrations, more frames and other enables to toggle them.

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
     - A scratch copy of the RTL gets a planted flop in ``corr_event_sync`` (``planted <= planted & synced``, reset to 0). After the ``idle`` and ``reset_both`` runs it must be reported as never toggling and proved constant in all three instances, and is (induction length 1).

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
     - fails unless the planted flop is proved constant
