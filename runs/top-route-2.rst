top-route-2: the cross routed without a marker
==============================================

The cross floorplan (top-floorplan-2, variant 17, with the regions of
commit 3e58ed8) was taken through the clock tree, global and detailed route
and the final stage with ``make final-fisher_dir`` on the bank of
bank-signoff-3. Against top-route-1 in the 48.1 um band, the queue SRAMs
stand in the spine, read the abstract with M4 obstructed to the pin edge,
and no top signal crosses a bank.

.. code-block:: text

   route: 1 congested gcells at global route
   route: 6 congested gcells after repair
   Number of violations = 2.      (first iteration of detailed route)
   Number of violations = 0.
   route: 0 markers left by the router

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1 (band)
     - top-route-2 (cross)
   * - gcells over their tracks, global route (after repair)
     - 2
     - 1 (6)
   * - router markers after detailed route
     - 973, and 140 shorts
     - 0
   * - setup at SS, flow's estimate at the final stage (ps)
     - +135.5
     - +102.2
   * - hold at FF, flow's estimate (ps)
     - +9.5
     - +10.0
   * - hold buffers added at the clock tree and at global route
     - not recorded
     - 1,747 and 19

The layout before those two changes (regions over the whole spine and the
north gap, port buffers free) was judged as top-signoff-4. A second slew repair on global-route wires after setup repair
was tried on this floorplan (build/exp6): it buffered 15,794 nets against
crosstalk and left 2,143 gcells over their tracks, so it was not kept.

Not checked here: the drop and the rules of the deck, which the sign-off
runs judge.
