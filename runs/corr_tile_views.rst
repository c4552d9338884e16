corr_tile views for the top
===========================

The abstract was written with ``write_abstract_lef -bloat_occupied_layers``, which covers each layer that the tile uses with one obstruction from the die's corner. That obstruction also covered every pin::

   LAYER Metal2 ;
    RECT  0 0 730.08 971.68 ;

All 157 pin shapes (the signal pins on Metal2 and Metal3 and the supply straps on Metal5) lay inside an obstruction of their own layer. The router of the top still reached them from outside, but a top wire or via on such a pin overlaps the tile's obstruction, which a short check reads as a short. The views script now cuts each pin out of the obstruction on its layer, with one track pitch of clearance on each side. The notch is too narrow for any wire but the pin's own, so the parts of the tile that it uncovers (the start of the pin's own wire) cannot be reached by anything else.

.. list-table::
   :header-rows: 1

   * - abstract
     - obstruction shapes
     - pin shapes under an obstruction
     - access points found by the router
     - router violations, one tile and 45 nets
   * - bloated layers
     - 5
     - 157 of 157
     - 172, all planar
     - 0
   * - pins cut out (kept)
     - 87
     - 0 of 157
     - 172, all planar
     - 0

The router test placed one tile in a 1,000 x 1,200 um block, put a port for each tile pin on the block's edge, and routed Metal2 to Metal5. It is a check of the view alone and lives outside the flow.

Each Liberty view is written in an openroad session of its own with one corner loaded, from the final database with its extracted parasitics scaled to that corner, with propagated clocks and without the driving cell. The clock insertion delay is therefore part of each arc: ``clk`` to ``dump_valid`` takes 2.97 ns at the slow corner, 1.83 ns at the typical one and 1.21 ns at the fast one, at the smallest load. ``TILE_VIEW_STAGE=4_place`` or ``5_cts`` writes the same views from an earlier stage for early work at the top. Those use placement estimates, and the one from placement has no clock tree.
