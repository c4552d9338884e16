corr_tile early sign-off of the constraints
===========================================

``signoff run --early`` was run on the placed tile with a configuration of its own under the build folder, since the project's configuration of the tile does not exist yet. It named the functional and shift constraints as the two modes.

::

   FAIL  exceptions   2 of 3 items passed
           2 of 4 exceptions have no reason (a comment of three words or more right above or after it, or -comment):
           set_case_analysis at constraints/corr_tile_func.sdc:6, set_case_analysis at constraints/corr_tile_func.sdc:7
   FAIL  sdc          12 of 20 items passed
           fail driver/func: bc_valid, bc_x[0], bc_x[1] and 15 more: no set_driving_cell for both edges, min and max

The case analysis of the functional mode had a two-word comment, and the inputs had an input transition in place of a driving cell. The two case analysis lines were joined under a longer comment, and the inputs now get ``sg13g2_buf_4`` as their driving cell. The views script drops that command while it reads the constraints, so that the timing models carry no driver delay.

The other failures named ports that no ``[[timing.port]]`` entry covers. With entries for the tile's budgets added to the configuration under the build folder, the run gave SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passing. Placement was not applicable, since the kit needs no taps. Slack, clocks and the layout checks were not run.
