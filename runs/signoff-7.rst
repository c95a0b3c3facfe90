signoff-7: the shared layout procedures and the single GDS merge, stopped during the top's sign-off
===================================================================================================

``make signoff SIGNOFF_RUN=signoff-7 SIGNOFF_FLAGS=--release`` was started
at 15:02 on commit db7e8d8, in the project's checkout beside the lock, with
an empty ``build/`` at four threads. That commit and 721c493 change no
design, constraint or setting: the fill list, the walk from a port to its
registers and the top's reading of the bank and sensor views became
procedures in ``flow/common/layout.tcl``, and one GDS merge script serves
the bank and the top, which now writes its GDS without dates.

It rebuilt the release's bank and signed it off as a release run in about 20
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   route: 0 markers left by the router, see build/fisher_dir/route_drc.rpt

The bank's final DEF (``50929a9f...``) and GDS (``7225af68...``) and the
top's final DEF (``534679aa...``) are byte for byte those of signoff-6, so
the new procedures lay out the release exactly as before. The top's GDS is
no longer the same file, since it has no dates; before the run, the merge
of signoff-6's top DEF with the new script gave the same layout as
signoff-6's GDS under KLayout's layout comparison.

The run was stopped at 16:30, during the top's sign-off, with 25 of its
checks passed, none failed and the mutant check still running, once the testbench's pseudo-LRU cases were ready,
so that one whole run on the commit that holds them (signoff-8) would take
its place. It has no verdict for the top or for ECO 1, and no own script
ran.
