Fisher-DIR release 1.0
======================

Release 1.0 is the first hand-off of the slice to chip integration. It is
tagged ``v1.0`` in the repository, and its layouts are those of the flow at
commit df4a451.

What you receive
----------------

``make handoff`` builds the set below from the committed files and the routed
databases, under ``build/handoff``. Each file names in its header, or in the
manifest beside it, the run and the commit that made it.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``dir_bank``
     - GDS; LEF abstract (pins on M5, obstructions M1 to M6, VDD and VSS
       where the top's M7 straps cross the M6 straps); Liberty at SS, TT and
       FF, each written in a session of its own without driving cells;
       final netlist with its four scan chains and their table; SPEF at each
       corner; SDC of each mode at each corner
   * - ``fisher_dir``
     - GDS with the four bank copies merged; the same views as the bank, with
       24 scan chains through the bank copies
   * - ``thermal_droop_sensor``
     - LEF, Liberty at SS (from the data sheet) and at TT and FF (scaled
       estimates), simulation model

The RTL, the testbench and the specification are in the repository, and
``doc/integration.rst`` gives the per-partition budgets, the interface slack,
the sensor's supply drop and slack, and what the chip and the mesh must
provide.

Status at this release
----------------------

Both levels pass sign-off: ``dir_bank`` in bank-signoff-3 and
``fisher_dir`` in top-signoff-5, and ``make signoff`` from an empty build
folder repeats them (signoff-1). The open items and known weaknesses are
listed in the README with their figures: six and seven ways are not laid
out, CI's early run of the top needs the wider derate of a typical-only view
for the bank's budget views, and one stretch of the spine's foot holds no
cell over 13 um.
