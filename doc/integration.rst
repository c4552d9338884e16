Glenwood-CORR integration
=========================

``corr_top`` is a hard macro in IHP SG13G2 that holds the whole correlator: six hardened ``corr_tile`` blocks, six two-port SRAMs and the top's own logic. It is placed by chip integration as one block with signal pins on its west and east edges and its supply on TopMetal2. It runs on two asynchronous clocks, ``cclk`` (133.3 MHz, from the sampler) and ``fclk`` (50 MHz, from the fabric), and has scan and BIST ports for test. Behaviour at the ports and registers is given in the Glenwood-CORR interface, and the floorplan, clocking and budgets are derived in the Glenwood-CORR plan. Both are referred to here by section.

Release 1.5
-----------

Release 1.5 is a full rebuild of both levels, with every mask new, and reads revision 0x03 in the ID register (ID 0x434F5203). It keeps release 1.4's function and ports, STATUS bit 5 ``bist_active`` included, and mends three faults at the ports (Glenwood-CORR interface, Readout and overrun, and Registers):

- an integration stopped by a restart with run = 0 leaves its half of the SRAMs to the next integration, so a frame in delivery is no longer abandoned after such a stop;
- a STREAM read issued in the cycle after a read of IRQ_STATUS that returns done = 1 waits for the frame's header, where release 1.4 answered ERROR;
- a configuration write that meets a fabric reset is taken by the compute side whole, as written or as the reset configuration.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from release 1.4
   * - outline
     - 2,310.24 x 2,613.24 um (6,037,212 um2), 3.78 um higher than release 1.4's 2,609.46 um, with the same width, ring and edge band
   * - pins
     - the same 284 signal pins on the same edges and in the same order along each edge (``make check-pin-order``), at new positions; the supply pins on TopMetal2 as before
   * - masks, LEF, Liberty, netlist, SPEF, SDC
     - all new, written from this layout; the Liberty models' arcs were not compared with release 1.4's

The chip must read the new LEF, Liberty models and GDS, and place the block in its new outline.

Release 1.4
-----------

Release 1.4 is a metal-only revision of release 1.3. It adds STATUS bit 5 ``bist_active`` and reads revision 0x02 in the ID register (Glenwood-CORR interface, Registers), and keeps every cell, filler, pin and the outline of release 1.3 where they were. The tile is release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from release 1.3
   * - masks
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 change, with the metal fill of Metal2 to Metal5, which was made again around the new wires. Activ, GatPoly, Cont, the implant and well layers, TopVia1, TopMetal1, TopVia2 and TopMetal2, and the Activ and GatPoly fill are unchanged.
   * - LEF
     - the same size, the same 286 pins with the same shapes, layers and antenna values. The obstructions, which give the top's metal as drawn, differ in 45 rectangles on Metal4 and Metal5 over the strip between x = 1,600 and 2,240 um, so the chip must read the new abstract.
   * - Liberty
     - the same pins and arcs. Setup of the AHB-Lite address and control inputs (HSEL, HREADY, HTRANS, HWRITE, HSIZE, HADDR) to ``fclk`` grows by up to 0.117 ns at the slow corner and 0.062 ns at the fast corner, through the new read select into HRDATA[5], and setup of HWDATA by up to 0.029 ns. Output arcs move by at most 0.004 ns, and the compute-side arcs by less than 0.001 ns.
   * - netlist, SPEF, SDC
     - six spare cells joined (Glenwood-CORR plan, Release 1.4), 16 nets rerouted, and the synchronizer's crossing exception in both modes' constraints

The masks were compared shape by shape in the top cell and its vias (``checks/mask_layers.py`` on the two streams), and the views against release 1.3's views written again from its database by the same scripts.

Outline
-------

The block is a rectangle with its origin at the lower left corner. The views describe it in orientation R0. Its supply straps run east to west, the preferred direction of TopMetal2, so a rotated placement would turn them across that direction.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die (LEF ``SIZE``)
     - 2,310.24 x 2,613.24 um (6,037,212 um2)
   * - core
     - (20.16, 22.68) to (2,290.08, 2,593.08) um
   * - edge band outside the core
     - 20.16 um west, east and north, 22.68 um south
   * - cell site and row height
     - ``CoreSite``, 3.78 um

The core holds, from south to north, the three USB tiles (MX), the USB SRAM row (MX, pins up), the engine strip with all of the top's own logic, the LSB SRAM row (R0, pins down) and the three LSB tiles (R0). The tiles are 730.08 x 975.24 um and sit 39.84 um apart. The sample pins, ``cclk`` and ``crst_n`` are beside the feeders at the west end of the strip, and everything else is beside the AHB-Lite slave, FIFO and BIST port at its east end.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - y from (um)
     - y to (um)
   * - USB tiles
     - 22.68
     - 997.92
   * - USB SRAM row
     - 1,009.26
     - 1,146.23
   * - engine strip
     - 1,146.23
     - 1,469.53
   * - LSB SRAM row
     - 1,469.53
     - 1,606.50
   * - LSB tiles
     - 1,617.84
     - 2,593.08

Pins
~~~~

Every signal pin is a Metal3 rectangle of 1.0 x 0.2 um on the die edge, on the 0.42 um track grid. Pins lie only on the west and east edges and within the height of the engine strip, so that no signal of the top runs over a tile. The north and south edges have no pins. The pins of an edge are spread evenly over the strip in the order below, from north to south. The exact coordinates are in the LEF, and the pin centres span 1,165.92 to 1,449.84 um on the west edge and 1,150.38 to 1,465.38 um on the east edge (the hand-off LEF of run top_rebuild13).

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - pins
     - order from north to south
   * - west
     - 10
     - ``smp_lsb_y``, ``smp_lsb_x``, ``crst_n``, ``cclk``, ``smp_usb_y``, ``smp_usb_x``
   * - east
     - 274
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``bist_en``, ``bist_sel``, the six BIST port controls, ``bist_a_addr``, ``bist_b_addr``, ``bist_din``, ``tstb_sync``, ``tstb_blank``, ``frst_n``, ``fclk``, the AHB-Lite inputs, ``HRDATA``, ``HREADYOUT``, ``HRESP``, ``irq``, ``scan_en``, ``scan_mode``, ``scan_in[9:8]``, ``scan_out[9:8]``, ``bist_bm``, ``bist_a_dout``, ``bist_b_dout``, ``scan_in[7:4]``, ``scan_out[7:4]``

The chip must bring about 270 nets to the east edge within the strip's height of about 320 um, so the space in front of that edge should be kept free for their fan-out.

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

The top routes its signals on Metal2 to Metal5 and its supply on TopMetal1 and TopMetal2. The tiles use Metal1 to Metal4 for signals and Metal5 for their supply, and the SRAMs block Metal1 to Metal4. Every layer from Metal1 to TopMetal2 is therefore occupied somewhere in the outline. The LEF gives the block's metal on each layer as drawn, merged into obstructions, so that the chip's router reaches every pin, and the chip keeps its own routing off the outline by a blockage of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 12 46 28

   * - layer
     - direction
     - use inside the block
     - chip over the block
   * - Metal1
     - horizontal
     - cell rails and cell wiring
     - blocked
   * - Metal2
     - vertical
     - signals, SRAM signal pins, tile spine pins
     - blocked
   * - Metal3
     - horizontal
     - signals, the block's and the tiles' edge pins
     - blocked, pins on the west and east edges
   * - Metal4
     - vertical
     - signals, SRAM supply pins
     - blocked
   * - Metal5
     - horizontal
     - signals (over an SRAM only east to west), tile supply straps, straps over the SRAMs
     - blocked
   * - TopMetal1
     - vertical
     - supply columns and the west and east sides of the ring
     - blocked
   * - TopMetal2
     - horizontal
     - supply straps and the north and south sides of the ring, which are the supply pins
     - blocked, pins only

The chip may route nothing over the block on any layer and must route around it. The edge band outside the core holds no cell of the block. It carries the supply ring and the block's own wires, among them those to its pins and to the delay-line inputs of tile 0 of each sideband. The block's TopMetal2 begins 6.16 um inside the outline, so a chip TopMetal2 line outside the outline keeps the 5 um that the kit's rule TM2.bR asks beside a line wider than 5 um. The block's own TopMetal2 lines are 4 um wide, and the rule is checked inside the block on the final layout.

Antenna values
~~~~~~~~~~~~~~

Each signal pin of the LEF carries its antenna values, computed by ``flow/lef_antenna.py`` from the final database and the cells' LEF (``ANTENNAMODEL OXIDE1``). An input gives ``ANTENNAGATEAREA``, the gate area behind it inside the block up to the first buffer. An output gives ``ANTENNADIFFAREA``, the diffusion of its driver, and an input with an antenna diode of the block on its net gives the diode's diffusion. Every pin gives ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` for each layer of its net inside the block. The values are held against the database by ``make check-handoff-lef``.

The chip's antenna check now sees the gates behind the block's inputs and the diffusion behind its outputs. The OpenROAD release of the flow reads only the gate and diffusion areas, at any layer, and ignores the partial metal and cut areas and the layers at which the values are given, so for each input the chip must itself keep the metal that it joins to the pin under the kit's ratio (200 times the gate area on metal, 20 times on a via) less the partial area that the LEF gives inside the block. Many inputs have a gate area of 0.1092 um2, which leaves about 22 um2 of metal for the chip's wire and the block's inside wire together, so those pins need a diode at the pin, for example an ``sg13g2_antennanp`` beside it joined on Metal3, or a wire that reaches the pin on the highest layer last. An output's diffusion protects the chip's gates only from the layer at which it joins the pin (Metal3, or Metal4 for some outputs), and a block diode only from Metal5, so a lower chip wire on such a net needs its own protection. Check the chip's GDS with a deck that counts each driver at the layer where it joins.

Metal fill
~~~~~~~~~~

The block is filled to the kit's density rules inside its outline, on Metal1 to TopMetal2 and with Activ, and its GDS carries the fill (datatype 22 of each layer, Activ fill 1/22). The chip's fill must keep out of the outline on every layer. Each tile holds its own fill, and the top fills around the tiles, over the SRAM rows on Metal5, TopMetal1 and TopMetal2, and in the strip (Glenwood-CORR plan, Metal fill).

The fill is in the final database as well as in the GDS, and the flow's extraction counts it as grounded metal, since OpenRCX reads no fill shapes. The hand-off SPEF, the hand-off Liberty models and the tile's timing views therefore include the fill's capacitance, on the pessimistic side of floating fill. The sign-off command's own extraction leaves the fill out, so its timing figures in the README are those without fill, and the project's flat timing and skew checks, which read the flow's parasitics, give those with it.

Power
-----

Supply pins
~~~~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block, so the chip provides no separate array supply. The supply pins are the TopMetal2 straps and the north and south sides of the ring.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - TopMetal2 straps (pins)
     - horizontal, 4.0 um wide, ``VSS`` and ``VDD`` alternating 25.2 um apart, 50.4 um pitch for each net, from 6.16 um inside the west edge to 6.16 um inside the east edge, over the tile rows in pieces (below)
   * - lowest straps and count
     - the lowest straps are ``VSS`` at 29.28 um and ``VDD`` at 54.48 um, 51 of each, and with the two sides of the ring each net has 53 pin lines. The straps over the SRAM rows and the strip (12 of each net) and the ``VDD`` sides of the ring run the whole width; the other lines are pins only in pieces in the edge bands and in the channels between the tiles, so the LEF gives 170 rectangles for ``VDD`` and 176 for ``VSS`` (hand-off LEF of run top_rebuild13)
   * - ring
     - 4.0 um wide, 2.0 um apart, 4.0 um outside the core, ``VDD`` outside and ``VSS`` inside. Its north and south sides are TopMetal2 and are pins, its west and east sides are TopMetal1.
   * - TopMetal1 columns (not pins)
     - vertical, 4.0 um wide, 50.4 um pitch for each net, over the whole core, joined to the straps above them
   * - below
     - the columns join the tiles' Metal5 supply straps, the strip's Metal1 rails through the via stack, and 2.0 um Metal5 straps at a 20.16 um pitch across each SRAM's Metal4 supply pins

The chip's grid attaches only on TopMetal2. Each strap can be continued from the west and the east edge at its own y and width, from the outline to the strap's end 6.16 um inside it. That margin holds no TopMetal2 of the block and no obstruction. The strap pins themselves lie inside the LEF's one TopMetal2 obstruction, which covers the outline less that margin, so the chip's power router must be allowed to join them at their ends. The block's TopMetal1 is not reachable from outside, and the chip's own TopMetal1 can join the strap extensions beside the west and east edges. The north and south ring sides can be joined in the same way at their ends.

Static IR drop
~~~~~~~~~~~~~~

The specification limits the static drop to 3% of the supply on each rail. Because the drops of the levels add, the plan shares it as 1.5% in the tile and 1.5% at the top, 18 mV each at 1.20 V (Glenwood-CORR plan, Power grid). Both figures are measured with the supply applied at the level's own pins, and the top's with every TopMetal2 pin shape held at the supply along its whole length.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - level
     - share
     - measured
     - source
   * - ``corr_tile``
     - 1.5%
     - 0.063% (0.76 mV) on VDD, 0.049% on VSS
     - sign-off of the tile, run tile_signoff12
   * - ``corr_top``
     - 1.5%
     - 0.40% (4.83 mV) on VSS, 0.26% (3.06 mV) on VDD
     - sign-off of the top on the final layout, run top_signoff17
   * - left to the chip
     -
     - 2.53%
     - 3% less the two measured drops

The top's TopMetal2 straps stop at the tiles, whose TopMetal2 is their own fill, so each tile is fed along its TopMetal1 columns from the straps beside it, and the worst drop lies in the middle tiles (0.058% in release 1.1, with straps over the tiles).

The drop in the chip's grid up to the block's pins is outside the block's figures, and so is the drop along each strap from the points where the chip feeds it. Fed at both ends only, each strap carries its current up to 1.15 mm along 4 um of TopMetal2, and the chip must count that drop in its own share.

Power figures
~~~~~~~~~~~~~

The figures are the standard-cell power of the whole block of release 1.5 (top and six tiles) at the typical corner (1.20 V, 25 C), on the final netlists and the flow's parasitics with the fill of runs tile_rebuild2 and top_finish20, with activity from the testbench's sustained, idle and partial runs (``make check-power``, run own20). The SRAM macros' own power is not included. Release 1.4 gave 388.06 mW at full load (run own_eco2).

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - load
     - run
     - power
     - of full load (limit)
   * - full load
     - sustained
     - 379.0 mW
     - 100%
   * - idle (all samples blanked, ``cclk`` running)
     - idle
     - 24.0 mW
     - 6.34% (15%)
   * - partial load (one sideband, autocorrelations only)
     - partial
     - 120.2 mW
     - 31.72% (40%)

The top's sign-off reports 224.2 mW for the sustained run at the typical corner (run top_signoff17). That figure is of the sign-off's own method, which counts each tile with the 28.08 mW that the tile's own sign-off gives on the tile's bench (runs tile_signoff12 and tile_release6) and extracts the top without fill, and it is not the block's power given above. Release 1.5's change request asks 349.3 mW at full load, which the 379.0 mW above misses (Open items).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 52

   * - clock
     - pin
     - func
     - shift
     - source and domain
   * - ``cclk``
     - west
     - 7.5 ns (133.3 MHz)
     - 40 ns (25 MHz)
     - from the sampler, which also sends the samples. Tiles, feeders, engines, SRAMs, timer, readout, BIST port and the FIFO's write side.
   * - ``fclk``
     - east
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - the fabric clock, on which the AHB-Lite master runs. AHB-Lite slave, configuration registers and the FIFO's read side.

The two clocks are asynchronous in both modes and need no phase or frequency relation. The block has no clock mux, so in shift mode the chip must bring its scan clock to both pins. Each scan chain stays in one domain, so the two shift clocks need not be related either. Both clocks are timed with a 50% duty cycle, on which the block's latch-based clock gates depend.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assumption of the block's timing
     - value
   * - setup uncertainty
     - 0.225 ns on ``cclk``, 0.6 ns on ``fclk``
   * - hold uncertainty
     - 0.05 ns on both
   * - on-chip variation
     - 5% early and late on cells and nets
   * - driver of every input, clocks included
     - ``sg13g2_buf_4``
   * - load on every output
     - 20 fF
   * - insertion delay of ``cclk`` to the mean arrival at its port registers
     - 4.733 ns slow, 2.963 ns typical, 2.012 ns fast, the mean over its 173 port registers, the farthest of them 0.107 ns from it at the slow corner (sign-off of run top_signoff17, without fill)
   * - insertion delay of ``fclk`` to the mean arrival at its port registers
     - 0.745 ns slow, 0.461 ns typical, 0.304 ns fast, the mean over its 158 port registers, the farthest of them 0.120 ns from it at the slow corner (sign-off of run top_signoff17, without fill)

The chip's jitter on each clock must fit in the uncertainty. The Liberty views contain the insertion delay in every port arc, so the chip times its paths to and from the block against the clock at the block's clock pin. The chip's clock tree balances that pin, counted with the insertion delay above, against the registers that launch into the block and capture from it, and any skew that remains counts against the port budgets.

Port budgets
------------

Every input on a clock is captured by a register at the port and every output leaves from a register. A budget is the external delay that the chip may take, counted from the mean clock arrival at the block's port registers. Minimum delays are 0 ns everywhere.

The budgets count from the mean clock arrival over the block's own port registers, as the sign-off and the Liberty models see the block, with the tiles as blocks. A flat timing view that counts the tiles' registers as well takes its reference from a tile register, which at the fast corner is clocked earlier: on run top_rebuild12 at commit 22be4e5, flat timing gave -0.018 ns of hold slack on the ``bist_bm`` inputs where the flow gave +0.051 ns. The layout therefore repairs hold on the ``cclk`` inputs that have a hold budget (``smp_*``, ``tstb_*``, the BIST inputs and ``scan_in[8:0]``) with 0.1 ns more margin, and flat timing gives +0.039 ns of hold slack at the fast corner (the project's check ``make check-flat``, run own20).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - ports
     - clock
     - func
     - shift
     - direction
   * - ``smp_*``
     - ``cclk``
     - 3.0 ns
     - 3.0 ns
     - input
   * - ``tstb_sync``, ``tstb_blank``
     - ``cclk``
     - 3.4 ns
     - 3.4 ns
     - input
   * - ``bist_*`` inputs
     - ``cclk``
     - 3.0 ns
     - 3.0 ns
     - input
   * - ``bist_a_dout``, ``bist_b_dout``
     - ``cclk``
     - 3.0 ns
     - 3.0 ns
     - output
   * - AHB-Lite inputs
     - ``fclk``
     - 10 ns
     - 10 ns
     - input
   * - ``HRDATA``, ``HREADYOUT``, ``HRESP``, ``irq``
     - ``fclk``
     - 9 ns
     - 9 ns
     - output
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``cclk``
     - 2.0 ns
     - 10 ns
     - input, output
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``fclk``
     - 2.0 ns
     - 10 ns
     - input, output
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1
     - input, constant by case analysis
   * - ``crst_n``, ``frst_n``
     - none
     - asynchronous
     - held off by ``scan_mode``
     - input, at most 7.5 ns from the pin to the block's synchronizers

In functional use ``scan_en`` and ``scan_mode`` must be held low, and ``bist_en`` must be low outside a BIST run. HBURST, HPROT and HTRANS[0] are not read. A STREAM read can hold the bus with wait states for up to about 56 ``fclk`` cycles, so a bus time-out must allow that (Glenwood-CORR interface, AHB-Lite behaviour).

Resets
------

Both resets are active low. They can be asserted and released asynchronously in any order and are released inside the block through two-stage synchronizers in their own domain. The six tiles leave reset together one cycle after the compute domain. Each reset reaches the other domain through a synchronizer of that domain, so both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - reset
     - pin
     - minimum low time
     - what the chip must know
   * - ``crst_n``
     - west
     - 8 ``fclk`` cycles (160 ns)
     - clears the compute domain and, through its fabric copy, the FIFO read side. STREAM reads get ERROR while it lasts. The fabric's registers keep their contents and are sent to the compute side again after it. The step grid starts 16 ``cclk`` edges after release.
   * - ``frst_n``
     - east
     - 8 ``fclk`` cycles (160 ns)
     - returns the fabric registers to their reset values and cuts off the frame in delivery. The AHB-Lite master must be reset by the same signal and drive IDLE while it is low.
   * - both
     - both
     - 8 ``fclk`` cycles (160 ns)
     - everything except the SRAM contents and the FIFO storage

At power-up both resets are held low for at least 8 ``fclk`` cycles with both clocks running. A transfer can start in the first ``fclk`` cycle after ``frst_n`` rises. Software then writes CTRL, INT_STEPS and DELAY, and an integration starts at the first step boundary at least 32 ``cclk`` cycles after the compute side receives run = 1. The effect of a reset on a transfer in flight is given in Glenwood-CORR interface, Resets.

Crossings
---------

The block contains all of its crossings between ``cclk`` and ``fclk``, and the chip needs no synchronizer at its ports. Each crossing path is bounded by ``set_max_delay 7.5 -ignore_clock_latency`` with ``set_false_path -hold``, and none is covered by a clock group or a full false path. The hand-off SDC carries these bounds for a chip that times the block flat.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - crossing
     - direction
     - scheme
   * - configuration (40 bits)
     - ``fclk`` to ``cclk``
     - request and acknowledge handshake, data held while a request is pending
   * - integration-done, overrun and BIST events
     - ``cclk`` to ``fclk``
     - toggle, two-stage synchronizer, edge detect
   * - running, delivering, BIST status
     - ``cclk`` to ``fclk``
     - level, two stages, and for delivering two stages to rise and seven to fall
   * - reset copies
     - both
     - two stages, asserted and released synchronously
   * - FIFO write and read pointers
     - both
     - Gray code, four stages
   * - FIFO storage (16 x 33 flops)
     - ``cclk`` to ``fclk``
     - read only where the synchronized write pointer shows a written entry
   * - ``crst_n``, ``frst_n``
     - pin to its domain
     - asserted asynchronously, released by a two-stage synchronizer

At chip level the two clocks have no path between them through the block's ports, so the chip can declare them asynchronous.

BIST
----

The BIST port gives the tester the macros' own BIST pins of all six SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist, 256 words of 32 bits, two ports). Every ``bist_*`` input is registered at the east edge on ``cclk``, and the macros' BIST clock is ``cclk``. The port controls, addresses, data and bit mask go to all six SRAMs at once, so a write reaches all six, and ``bist_sel`` (0 to 5, LSB tiles 0 to 2, then USB tiles 0 to 2) selects the SRAM whose read data reach ``bist_a_dout`` and ``bist_b_dout``. The enables are active high as on the macro.

A test runs as follows:

#. Raise ``bist_en`` and hold it. The running integration and any frame in delivery or waiting for it are aborted, and where something was aborted IRQ_STATUS bit 2 and the next frame header report it.
#. Commands sampled in the first three edges with ``bist_en`` high are dropped. From the fourth edge on, each edge takes one command on ports A and B (``bist_a_men``, ``bist_a_wen``, ``bist_a_ren``, ``bist_a_addr`` and the same for B, with ``bist_din`` and ``bist_bm`` for both ports).
#. The read data of a command sampled at edge P are on ``bist_a_dout`` and ``bist_b_dout`` after edge P + 3. ``bist_sel`` should be held from the command until its data have been taken. ``bist_sel`` 6 and 7 return 0.
#. Lower ``bist_en``. The command at the edge where it is sampled low is dropped. With run = 1, the next integration starts by the start rule, and no clearing pass is needed.

The hand-over protects the macro's rule that no operation takes place in the cycle before and after its BIST_EN changes, and is given in Glenwood-CORR interface, BIST port.

Scan
----

Every flop is a scan flop. The block has ten chains on its east edge, which hold every flop of the block but the spare flops (32 in the top, 38 in each tile). In release 1.4 the two stages of the BIST status synchronizer were two of the top's spare flops and on no chain; from release 1.5 they are on a chain like every other synchronizer. Chains 0 to 7 pass one chain of each of the three tiles of a sideband in series, from tile 0 to tile 2, and then 139 compute registers of the top each. Chain 8 holds the top's other compute registers and chain 9 its fabric registers. No chain crosses a domain, and none ends on a register that takes data from the other domain.

.. list-table::
   :header-rows: 1
   :widths: 12 12 52 24

   * - chain
     - clock
     - path
     - flops
   * - 0 to 2
     - ``cclk``
     - tile chain c of LSB tiles 0, 1 and 2, then 139 registers of the top
     - 2,770
   * - 3
     - ``cclk``
     - tile chain 3 of LSB tiles 0, 1 and 2, then 139 registers of the top
     - 2,773
   * - 4 to 6
     - ``cclk``
     - tile chain c - 4 of USB tiles 0, 1 and 2, then 139 registers of the top
     - 2,770
   * - 7
     - ``cclk``
     - tile chain 3 of USB tiles 0, 1 and 2, then 139 registers of the top
     - 2,773
   * - 8
     - ``cclk``
     - the top's other compute registers
     - 2,769
   * - 9
     - ``fclk``
     - the top's fabric registers
     - 252

The chains of release 1.5 hold 4,133 scan flops of the top and the 3,509 of each tile (``make scan-tile scan-top``, run own20).

A tile holds 3,509 scan flops in four chains of 877, 877, 877 and 878. For shift, ``scan_mode`` and ``scan_en`` are both held at 1 and both clocks run at 40 ns. ``scan_mode`` holds every reset inactive, the tiles' reset stage included, and opens every clock gate through its test enable. Only func and shift are timed modes, so a capture cycle (``scan_en`` low, ``scan_mode`` high) is not timed as a mode of its own. The project checks shift through every chain on the final netlists in simulation (``make scan-tile scan-top``; on release 1.5 every chain of both levels passes, run own18) and delivers no test patterns.

Spare cells
-----------

Both levels carry spare cells for metal-only changes (Glenwood-CORR plan, Spare cells). ``make handoff`` lists them in ``build/handoff/corr_top_spares.csv`` and ``build/handoff/corr_tile_spares.csv``, one line a cell with its instance name, cell, cluster, kind and place in the level's own frame (um), and the revision ties of the ID register (cluster ``revision``, kind ``bit_i``). Every spare is fixed and dont_touch, its inputs are held by the tie cells of its cluster, and its outputs are open. A spare flop's reset is held high and its clock low, so it belongs to no clock tree and no scan chain. The counts below are release 1.5's (``make check-spares``, run own18).

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - level
     - clusters
     - cells
     - placed at
   * - ``corr_top``
     - 16
     - 312, 80 of them holding ties
     - both feeders, the engine and SRAM port of each lane, the timer, the readout engine, the BIST port, the FIFO, the configuration handshake, the AHB-Lite slave, the stream read path and the fabric synchronizers; a spare tie of the other value beside each of the eight revision ties
   * - ``corr_tile`` (in each of the six tiles)
     - 19
     - 361, 95 of them holding ties
     - each pair of lags, the dump port and both delay-line ports

A metal-only change of the top, with ``make top-metal-eco``, keeps every cell, filler, pin and the top metals where the release has them, so the chip's base layers and the macro's size, pins and antenna values stay the same, while the abstract's obstructions follow the new wires. The ID register's bits 7:0 can be set to any revision in this way, one bit at a time. Release 1.4 used six spares of the top (Release 1.4 above), which its ``corr_top_spares.csv`` listed in a ``use`` column with their new connections. Release 1.5 is a full rebuild and uses none, and its list has no ``use`` column.

Hand-off views
--------------

``make handoff`` writes the views of the top's build (``build/corr_top``, ``make top-handoff``) and the spare lists of both levels into ``build/handoff/``. The top is built by ``make top-final``, which remakes every stage of the top whose scripts, constraints or inputs have changed in content. A metal-only change (``make top-metal-eco``) writes its views into its own build's ``handoff/``, never into ``build/handoff/``. The top reads the tile's own views, which ``make tile-final tile-views`` builds, and without them it is built against a placeholder of the tile's size, so from a clean checkout the order is ``make tile-final tile-views`` and then ``make handoff``. The top's stages run at a fixed thread count (``TOP_THREADS``, 8), because placement, the clock tree and routing repeat exactly only at the count that they were made with.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file
     - contents
     - written by
   * - ``corr_top.gds``
     - the full layout, with the tile's, the SRAMs' and the standard cells' GDS merged in, and the metal and Activ fill of both levels
     - ``flow/corr_top/stream.py`` from the final DEF, copied from ``build/corr_top/final.gds``
   * - ``corr_top.lef``
     - abstract: outline, signal and supply pins, and the metal of each layer as drawn as obstructions, so that the chip's router reaches every pin
     - ``write_abstract_lef`` on the final database
   * - ``corr_top_slow_1p08V_125C.lib``, ``corr_top_fast_1p32V_m40C.lib``
     - late timing models of the func mode, written without the ports' driving cell and load, one corner to a session: input setup and hold, and each output's latest arrival after its clock
     - ``write_timing_model`` on the final parasitics of that corner
   * - ``corr_top_slow_1p08V_125C_early.lib``, ``corr_top_fast_1p32V_m40C_early.lib``
     - early timing models: the late model with each output's table moved by its earliest less its latest arrival, measured in the same session. Read them for the early (hold) side of the chip's analysis, as ``read_liberty -min`` (OpenSTA) or a minimum library, with the late model as the maximum. ``HREADYOUT``, the AND of two registers, changes up to 0.333 ns (slow) and 0.130 ns (fast) before its late table; every other output moves by at most 0.2 ps (release 1.5's models, from the layout of run top_finish18).
     - ``flow/corr_top/handoff.tcl``, after ``write_timing_model``
   * - ``corr_top.v``
     - the top's netlist without filler cells. ``corr_tile`` and the SRAM appear as cells, and the tile's own netlist is ``build/corr_tile/final.v``.
     - ``write_verilog``
   * - ``corr_top_slow_1p08V_125C.spef``, ``corr_top_fast_1p32V_m40C.spef``
     - the top's extracted parasitics, with the fill as grounded metal, scaled for the corner (capacitance x 1.12 slow, x 0.88 fast). The tiles' parasitics are ``build/corr_tile/final.spef``, also with their fill.
     - the finish stage's extraction of the top (``build/corr_top/final.spef``), with its fill
   * - ``corr_top_spares.csv``, ``corr_tile_spares.csv``
     - every spare cell and revision tie, with its cell, cluster and place
     - ``flow/spares_list.py`` from the final DEF of each level, which also checks that each spare is fixed, held by its ties and open at its outputs
   * - ``corr_top.sdc``, ``corr_top_shift.sdc``
     - the func and shift modes' constraints as written by the timer, with port delays referred to the port registers' clock pins, each in a session of its own
     - ``write_sdc`` after the final parasitics are read

The sources of both are ``constraints/corr_top_func.sdc`` and ``constraints/corr_top_shift.sdc``, with their shared ``constraints/corr_top_common.sdc``, which holds the exceptions of every crossing, the BIST status synchronizer's among them.

Open items
----------

The views that were delivered for release 1.5 are those of the tile of run tile_rebuild2 and the top of run top_rebuild13 with its finish stage at commit 453c26e (run top_finish20). That top breaks two rules of the kit that its sign-off runs did not report, and the chip must not take it. Its TopMetal2 fill comes within 2 um of the tiles' own fill at the tile outlines, against the 3.00 um of TM2Fil.b, and counted with the metal and gates inside the macros, three nets into SRAM BIST address pins are over the antenna ratio of 200 (236, 227 and 221). The flow at the current commit mends both and builds a new top, run top_rebuild14, whose die is 2,310.24 x 2,628.36 um (6,072,137 um2), 15.12 um higher than release 1.5's, with the same width and the pins on the same edges in the same order. With its finish stage top_finish23 (commit ae570f8), whose cells take 52.78% of the free area, it passes the sign-off command (runs top_signoff19 and top_release10) and every own check, the hand-off views' checks among them; the views that ``make handoff`` writes at this commit are that layout's. ``make signoff`` from a clean checkout was not run on it. Each open item is listed with its figure in the project's pending list (``signoff/pending``). Release 1.5's sustained power, 378.97 mW on its first layout and 380.41 mW on the current one, misses the 349.3 mW that its change request asked (Power figures above). Release 1.4, the design of commit 5a5e017, stays buildable from its commit.

The block's own metal fill stands 1 um inside its outline on every layer, so the chip's fill on TopMetal1 and TopMetal2 must keep at least 2 um from the outline to meet TM1Fil.b and TM2Fil.b (3.00 um).

The sign-off's own timing reads the layout without fill (Metal fill above). Its setup slack is larger, +0.269 ns at the slow corner (run top_signoff17) against the flow's +0.120 ns with the fill (run top_finish20), while its hold slack at the fast corner, +0.046 ns, is close to the flow's +0.050 ns. The flow counts the fill as grounded metal, which overstates its capacitance somewhat.
