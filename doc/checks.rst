Glenwood-CORR project checks
============================

The sign-off command judges each level on its own, and times the top with the tile as its Liberty view. The scripts in ``checks/`` measure the targets of the specification that it leaves out: timing and skew across the hierarchy, utilization and channel widths, the wide-line spacing on TopMetal2, the kit's extra DRC rules where a macro meets the top, and antenna ratios that count the metal and gates inside the macros. They read the final layout of both levels, and the timing checks read the netlists and parasitics that the sign-off runs of both levels write. Every check is run from the project's root by its make target, prints one line ``CHECK name PASS|FAIL figure limit`` and exits nonzero on a miss. A check that cannot run, for a missing file, a crash or a result that is not found, prints the figure ``none`` and fails.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 20 28

   * - check
     - limit
     - inputs
     - command
     - bad input
   * - flat timing
     - setup and hold WNS at least 0 ns
     - ``TILE_NETLIST``, ``TOP_NETLIST``, ``TILE_SPEF`` and ``TOP_SPEF`` (``build/corr_tile/final.v``, ``build/corr_top/final.v`` and their ``final.spef``, the flow's nominal parasitics with the fill), with ``SDC_FUNC`` and ``SDC_SHIFT`` (``constraints/corr_top_func.sdc`` and ``corr_top_shift.sdc``)
     - ``make check-flat``
     - ``make check-flat FLAT_SLACK_LIMIT=10``
   * - compute-domain skew
     - 0.6 ns
     - as flat timing, mode func
     - ``make check-skew``
     - ``make check-skew SKEW_LIMIT=0.001``
   * - utilization and channels
     - tile 57.5 to 58.5%, top 51 to 53%, channels 40 um
     - ``TILE_ODB`` and ``TOP_ODB`` (``build/corr_tile/final.odb``, ``build/corr_top/final.odb``)
     - ``make check-utilization``
     - ``make check-utilization TILE_UTILIZATION_TARGET=70 TOP_UTILIZATION_TARGET=30 CHANNEL_LIMIT=30``
   * - TopMetal2 spacing (TM2.bR)
     - 5 um beside a line over 5 um wide, for runs over 50 um
     - ``TOP_GDS`` (``build/corr_top/final.gds``), else the special wires of ``TOP_ODB``
     - ``make check-tm2``
     - ``make check-tm2 TM2_WIDE=3``
   * - spare cells
     - every spare fixed, its inputs on its cluster's holding ties and its outputs open, but those that a metal-only change of the top used, which are named; a spare tie of the other value within 10 um of each revision tie
     - ``SPARES_TILE_DEF`` and ``SPARES_TOP_DEF`` (``build/corr_tile/final.def``, ``build/corr_top/final.def``)
     - ``make check-spares``
     - one spare flop of the top left PLACED instead of FIXED
   * - pin order
     - every signal pin of the top on release 1.4's edge and in its order along the edge
     - ``PIN_ORDER_LEF`` (``build/handoff/corr_top.lef``) against ``checks/pin_order_release14.txt``
     - ``make check-pin-order``
     - the reference list with two pins swapped
   * - DRC at the macro outlines
     - no marker of the kit's main deck or of its extra rules, density rules left out
     - ``TOP_GDS`` (``build/corr_top/final.gds``) and ``DRC_WINDOWS_TOP`` (``corr_top``)
     - ``make check-drc-windows``
     - the tile's layout with one TopMetal2 fill piece added 2 um from another (``checks/bad_layout.py fill``)
   * - antennas with the macros' metal
     - no ratio over 110% of the kit's limit (220 on the metal layers, 22 on the vias), and every marker between the limit and that figure listed as standing
     - ``TOP_GDS`` and ``ANTENNA_TOP`` (``corr_top``)
     - ``make check-antenna-strict``
     - the tile's layout with an inverter whose input carries 800 um2 of Metal2 and no diode (``checks/bad_layout.py antenna``)

``make checks`` runs the eight checks, and ``make checks-selftest`` runs every bad input of the table. The self-test fails unless each check fails there with a measured figure, so a check that fails only for want of an input does not pass it. ``TM2_WIDE=3`` applies the rule to lines wider than 3 um, which takes in the 4 um rings 2 um apart. Inputs, SDCs and limits can be set by the same variables on the make command line.

The top that the checks read is ``RELEASE_TOP`` (``build/corr_top``; ``build/corr_top_eco`` for a metal-only change), and ``make checks`` and ``make own-checks`` hand its netlist, parasitics, database, stream and DEF to every check. The constraints are the top's own unless ``SDC_FUNC`` and ``SDC_SHIFT`` name others. The power, scan and hand-off checks read it too.

Flat timing
-----------

Each corner and mode is timed in its own ``sta`` session, four sessions in all, at most four at a time with one thread each. The top's netlist is linked with the six tiles as their own netlist, never as the tile's Liberty view, and the tiles' parasitics are read with ``read_spef -path`` so that every net that crosses a tile pin is stitched into one network. The parasitics are the flow's nominal extraction of each level, which holds the fill as grounded metal, with the capacitance scaled as the flow scales it (x 1.12 at the slow corner, x 0.88 at the fast corner); the sign-off's own extraction reads no fill. The top's SDC of the mode is read after the parasitics, clocks are propagated, and on-chip variation, recovery, removal and clock-gating checks are on. Parasitics are read once more after the SDC, because the timer keeps the nets that it reduced for the arrivals that the SDC asked for, and a load set later would not reach them. The top is read before the tiles, because reading a top net discards what the tiles had stitched onto it.

The tile's registers are timed by the tile's own clock through the hierarchy, so the check also fails when a register inside a tile is not clocked by ``cclk`` from the top's ``cclk`` port. Setup and hold WNS and TNS are printed for each session, and the session logs in ``build/checks/flat_timing/`` hold the worst paths.

Skew
----

The sinks are every register on ``cclk``, the top's and those of all six tiles, and the four clock pins of each SRAM (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``). The arrival is the late arrival of the rising edge with derates, taken in mode func at the slow and the fast corner. The figure is the latest minus the earliest arrival, and the sinks at both ends are printed.

Spare cells
-----------

``flow/spares_list.py`` reads the final DEF of each level and the cells' LEF. It lists every spare cell (instance names ``spare_CLUSTER_KIND_N``) and the revision ties, and fails on a spare that is not FIXED, an input of a spare that is not on a holding tie of its own cluster, an output of a spare that drives a net (a holding tie drives its cluster's net alone), a revision tie without its spare of the other value within 10 um, or a DEF without spares. Its summary gives the spares' share of the level's cells with and without the holding ties, and the median, 99th percentile and largest distance from a logic cell to the centre of the nearest cluster. The same script writes the hand-off lists (``make handoff``), and after a metal-only change it lists each joined spare with its nets instead of failing (``--used``).

``make check-spares`` runs the top's list with ``--used``: a spare that a metal-only change joined to other nets is listed with its connections and not taken as a fault, and the summary names it and gives the share of the level's cells that is left.

``make worst-paths`` and ``make mask-layers`` are no checks but reports for a change. The first names the three worst setup paths at the slow corner and the three worst hold paths at the fast corner of a top's build (``WORST_PATHS_TOP``), with every cell on each, from flat timing with the fill, and fails when a session finds no path or cannot read its inputs (seen with a missing SPEF and a missing SDC). The second compares two streams of the top layer by layer, the top cell's own shapes and its via cells by XOR and the cells below it by master and place, and lists the layers that differ (``MASK_BEFORE``, ``MASK_AFTER``).

``python3 checks/gds_compare.py FIRST SECOND`` tells whether two streams are equal record by record but for the dates of their BGNLIB and BGNSTR records, which the stream writer sets to the time of writing. It printed ``GDS SAME`` for the tile of the clean-checkout run against tile_spares1's, and ``GDS DIFFER`` for release 1.4's top against release 1.3's.

``make skew-trace SKEW_BEFORE=ROOT SKEW_AFTER=ROOT`` is no check but a tool for the eco: it loads two eco rounds (each a database with its ``.spef`` and ``.fill``) at the slow corner, computes every compute sink's arrival by the eco's own method, and reports the sinks that moved most and what changed on the clock nets that they hang on (run record corr_top_spares).

Utilization and channels
------------------------

Cell area counts every core cell except those of class CORE SPACER (``sg13g2_fill_*`` and ``sg13g2_decap_*``) and CORE WELLTAP, of which the kit has none. Antenna diodes, ties, clock buffers and clock gates are counted, and the count of each class is printed. The tile's figure is over its core area. The top's free area is its core less the union of the macros grown by the halo of 3.78 um that cuts the rows. The keep-outs over the tile channels and beside the SRAMs are free area by this count, so the density on the rows outside them is printed but not judged. The specification's utilizations are targets, held to within 0.5 points in the tile and 1 point at the top. The check fails on release 1.4, whose tile holds 58.87% and whose top 50.50% (excerpt ``utilization_bands_release14.txt``). The reference list of the pin order check is written by ``checks/pin_order.py --write`` from release 1.4's hand-off LEF, and each edge's pins are compared in order along the edge. Each channel between neighbouring tiles of a row must be at most 40 um wide.

TopMetal2 spacing
-----------------

The rule values are read from the kit's DRC settings (``TM2_bR``, ``TM2_bR_w``, ``TM2_bR_cr``) and the layer from the kit's ``sg13g2.map`` (134/0). The TopMetal2 shapes are merged, and the parts wider than 5 um are found by an opening of half that width. Every space under 5 um with a projection over 50 um is taken on the merged metal and kept where one side belongs to a wide part, in straps and rings alike. The kit's deck instead separates the metal from its own wide parts, and two wide lines side by side then shield each other and go unreported. Until the GDS exists, the database's special wires are written to DEF and read in its place, which leaves out any TopMetal2 inside the macros.

DRC at the macro outlines
-------------------------

The sign-off leaves the kit's extra-rules deck (``sg13g2_maximal.drc``) out on a design of the top's size, and a fault of that deck lies where the top's fill meets a tile's own fill (TM2Fil.b, fill pieces on TopMetal2 at least 3 um apart). The check cuts windows from the top's GDS, 25 um either side of every edge of the six tiles, the six SRAMs and the die, keeping the hierarchy, and runs both of the kit's decks on them in deep mode with the switches of the kit's runner. The main deck runs one table at a time on the union of the windows. The extra-rules deck uses one core whatever it is given, so it runs once for each outline edge, ``THREADS`` runs at a time. A cut makes false width, space and enclosure markers along the window's border, so a marker counts only when it lies more than 5 um inside its window, and every marker within 20 um of an outline is counted in at least one window. A marker that two windows both count is counted once. Density rules mean nothing on windows and are not run. A deck that stops, runs over its time (4 h a run), or writes no report fails the check.

Antennas with the macros' metal
-------------------------------

The sign-off's antenna check and the flow's ``check_antennas`` read each macro as its abstract and see neither the metal nor the gates inside it, and the kit's ``antenna.drc`` counts a diode that only a higher metal joins. The check makes a stricter copy of the kit's deck at run time in ``build/checks/antenna_strict`` (the diode flag dropped, and a layer's ratio left out only where that layer's metal already joins a diode, by a ``sed`` of three substitutions that the script checks it made), runs it on the flat GDS of the top, and reads the cumulative ratio of each marker from the report. A ratio up to 110% of the rule's limit (220 on the metal layers) is allowed to stand and is listed with its figure. A marker over that, or one without a ratio, fails the check.

Clock-path slew
---------------

The SDCs of both levels set no slew limit on clock paths (``set_max_transition -clock_path``), since the specification gives none. The sign-off judges the slew at every clock pin at the typical corner (check clocks, 150 ps) and the Liberty limits at every pin, clock pins included, at each corner (check electrical), each level on its own. No project check of clock-path slew runs.

Hand-off views
--------------

Two checks hold the top's hand-off views in ``build/handoff`` to the layout and the timing that they were written from. They read the views as they are and never start the flow, so they can run again on each new set of views. ``make check-handoff`` runs both, and ``make checks-handoff-selftest`` runs their bad inputs. Each prints its ``CHECK`` line and fails on a missing file, an unparsed line or a crash, as the checks above do.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 20 28

   * - check
     - limit
     - inputs
     - command
     - bad input
   * - LEF against GDS and DEF
     - 0 mismatches
     - ``HANDOFF_LEF``, ``HANDOFF_GDS``, ``HANDOFF_NETLIST`` (``build/handoff/corr_top.lef``, ``.gds``, ``.v``), the kit's ``sg13g2.map``, and for the antenna values ``HANDOFF_DEF`` (``build/corr_top/final.def``), the kit's ``sg13g2_tech.lef`` and ``sg13g2_stdcell.lef`` and ``HANDOFF_MACRO_LEFS`` (the SRAM's LEF and ``build/corr_tile/views/corr_tile.lef``)
     - ``make check-handoff-lef``
     - the LEF with pin ``HRDATA[0]`` moved up by 10 um, the LEF with its height 1 um too large, and the LEF with its first gate area doubled
   * - Liberty against flat timing
     - 0.05 ns on every compared arc
     - ``HANDOFF_LIB_DIR`` (``build/handoff``): ``corr_top_<corner>.lib`` and ``corr_top_<corner>_early.lib``, with ``corr_top_<corner>.spef``, ``TOP_NETLIST`` (``build/corr_top/final.v``), ``TILE_NETLIST`` and ``TILE_SPEF`` (``build/corr_tile/final.v`` and ``.spef``) and ``constraints/corr_top_func.sdc``
     - ``make check-handoff-lib``
     - the slow model with the setup value of ``smp_lsb_x[0]`` (rise) scaled by 1.5, at the slow corner on that pin alone; and the slow late model given as the early one, at the slow corner on ``HREADYOUT`` alone

LEF against GDS
~~~~~~~~~~~~~~~

The macro's ``SIZE`` must equal the die area that the stream writes into the GDS top cell as its place-and-route boundary (189/4). ``ORIGIN`` and ``FOREIGN`` must be at 0 0, and no shape of the top cell may reach outside the outline. Every rectangle of every LEF pin must be a pin shape of the top cell on the same metal (datatype 2 in the kit's layer map, for example 30/2 for Metal3), claimed by no other pin and covered by drawn metal of that layer. Every pin shape of the top cell must in turn belong to a LEF pin. Each pin has exactly one text label of its name on the layer's label purpose (datatype 25), and the label must lie on one of the pin's rectangles. The supply pins are checked in the same way, with one label for each net on TopMetal2. The signal pins of the LEF, the port bits of the netlist and the signal labels of the GDS must carry the same names, and each pin's direction must match the netlist. Coordinates are compared exactly, to the database unit of 1 nm.

Each signal pin's antenna statements must equal those that the check computes on its own from the final DEF and the cells' and macros' LEFs, within 2e-6 um2: ``ANTENNAGATEAREA`` of an input is the sum of the gate areas of the cell and macro inputs on the net behind it, which ends at a buffer; ``ANTENNADIFFAREA`` is the sum of the diffusion areas of every cell pin on the net (the driver of an output, an antenna diode on an input), given at the lowest layer at which the wire joins them to the pin; ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` are the merged area of the net's wires, via pads and patches on each layer. A missing, extra or different value is a mismatch, and so is a LEF with no antenna values. The figure is the number of mismatches.

Liberty against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session with its corner alone, from the top's netlist with the tiles as their Liberty view, the hand-off SPEF of that corner and the functional SDC read without ``set_driving_cell``. The model writer leaves out port delays, port loads and derating. An input's setup value is the worst, over every register that the port reaches, of the data delay less the clock latency plus the register's setup time, and its hold value is the worst of the latency less the data delay plus the hold time. Both are scalars for an ideal input edge. An output's arc gives the latest arrival after the clock edge as a table over the total output net capacitance. The hand-off session then writes an early model, the same model with each output table moved by the port's earliest less its latest arrival, measured in that session with the model writer's conditions (no derating, no port load, no driving cell).

The check times the same ports flat at the same corner, one ``sta`` session for each corner, opened as for flat timing. The top's final netlist is read with its hand-off SPEF, and the tile's final netlist is linked under all six tile instances with its nominal SPEF scaled to the capacitance unit of that corner. The SDC is read without ``set_driving_cell``, and derating is removed after it, as in the model. Each input figure is taken as the model writer takes it, from every timing check that the port reaches, for a rising and a falling input. Each output figure is the late and the early arrival after the launching clock edge with the SDC's port load of 0.02 pF. The output table is looked up by linear interpolation at the pin's capacitance in the model plus the port load, which is the total output net capacitance by which ``sta`` indexes the model when it is instantiated. The late arrival and the input checks are compared with the late model, the early arrival with the early model. Every timing arc of either model on a checked pin must have a flat figure (for the early model, on the outputs), and every flat figure an arc of its model.

The ports are ``HSEL``, ``HWDATA[0]``, ``smp_lsb_x[0]``, ``smp_usb_y[1]``, ``tstb_sync`` and ``bist_din[0]`` (setup and hold), and ``HRDATA[0]``, ``HREADYOUT``, ``irq`` and ``bist_a_dout[0]`` (clock to output, late and early), at the slow and the fast corner. ``HANDOFF_LIB_PORTS`` and ``HANDOFF_LIB_CORNERS`` (``slow fast``) change the choice.

Both sides use the same timer, cell library, top netlist and top parasitics, so a correct model differs from the flat figures only by the tile's view at the top's clock pins, the model's five decimals and the interpolation of the output table. On the views below the input arcs agreed to within 0.1 ps, and the output arcs of a model with the port load counted once (see below) to within 1.2 ps. The tolerance of 0.05 ns is the SDC's hold uncertainty, the smallest margin that the chip-level analysis adds at these ports, because a model error beyond it could hide a hold violation at the macro's boundary.

Results
~~~~~~~

On the views of release 1.4, the metal-only change of run top_eco5, both checks pass, the LEF check with 0 mismatches and the Liberty check with 0.000 ns against 0.050 ns (run own_eco2). On the views of release 1.3, run top_spares2 (commit fc11872), both checks pass, the LEF check with 0 mismatches and the Liberty check with 0.000 ns against 0.050 ns. On the views of release 1.2, run top_fill2 with its fill (commit f6c791d), both checks passed, as they did on those of run top_fill1 (commit 871e4fb): the LEF check with 0 mismatches, its antenna values included, and the Liberty check with 0.001 ns against 0.050 ns (run record corr_top_fill). On the views of release 1.1, run top_rebuild10, both checks passed (``make own-checks`` on the layout of commit e0a1d84): the LEF check with 0 mismatches and the Liberty check with 0.001 ns against 0.050 ns, ``HREADYOUT``'s early arcs within 0.4 ps. They passed in the same way on the views of run top_rebuild8 (commit c1c12fd). They passed in the same way on the views that ``make handoff`` first wrote with the early models, at commit 382c353 from the final database of run top_rebuild7 (run handoff_early in the run records). The LEF check passes with 0 mismatches: outline 2,310.24 x 2,609.46 um on both sides, 284 signal pins in the LEF, the netlist and the GDS labels, 2 supply pins, and 390 pin shapes on both sides. The Liberty check passes with 0.001 ns against 0.050 ns. ``HREADYOUT``'s early arcs, rise and fall, agree with flat timing within 0.5 ps at both corners. The self-test (``make checks-handoff-selftest``) fails with 1.232 ns on the scaled setup value and with 0.097 ns when the slow late model is given as the early one, after passing the good models of each port (0.000 and 0.001 ns).

Before the early models, on the views of run top_rebuild7, the Liberty check failed with 0.097 ns against 0.050 ns (0.087 ns on run top_rebuild). Every compared arc agreed within 1.2 ps but the early ones of ``HREADYOUT``. ``HREADYOUT`` is the AND of two registers, and its early arrival lies 0.078 ns (rise) and 0.097 ns (fall) before its late one at the slow corner, 0.027 and 0.034 ns at the fast corner. The late model holds one table for early and late analysis, so the check failed on those arcs until the hand-off wrote the early model.

On the views of run top_eco, written before the hand-off session dropped the SDC's port load, the Liberty check failed with 0.220 ns: the model writer sets the port load aside while the net's reduced parasitics already hold it, and the table's index then counts it again, so every output arc was late by the delay of 0.02 pF on its output buffer. The hand-off session now reads the SDC without ``set_load`` as well as without ``set_driving_cell``.
