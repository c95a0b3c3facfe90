eco1-stage-cases-2: two more bad starts for the ECO stage
=========================================================

After release 1.1.1, ``make eco1-stage-cases`` gained two cases, for guards
that eco1-stage-cases-1 left without one. It ran the six cases in 10 s on
the routed bank of release 1.0.1 in the working build folder (final DEF byte
for byte that of signoff-4):

.. list-table::
   :header-rows: 1

   * - Case
     - Change in the start database
     - Where the stage stopped
   * - ``two_update_active``
     - a second ``OR2`` with the same two inputs as the one that holds
       ``update_active`` low (found by the same kind of query, from the
       ``QN`` trees of ``stage2_valid`` and ``stage2_write``)
     - ``eco: 2 nets carry update_active``
   * - ``no_fill``
     - every fill and decap cell removed (13,478)
     - ``eco: no free sites for eco1_ram_write_n``, the first of the added
       cells that the stage places

The first four cases stopped as in eco1-stage-cases-1. With the expected
message of ``no_fill`` changed to another text on make's command line, the
target failed with ``eco1-stage-cases: no_fill failed without its message``,
so a case that stops for another reason is not taken as a pass.

Not covered by a case: the lookups of a pin without a net, and the router's
markers and antenna violations after the ECO's routing. ``make signoff``
runs the cases; signoff-4 ran the first four.
