eco1-frozen-2: the top's frozen table of ECO 1, tried again
===========================================================

The pending row ``fisher_dir-eco1:frozen`` has a ``tool:`` reason, so it
was tried again with the sign-off command as installed on 2026-12-21
(``signoff 1.6d``), on the layouts of eco1-signoff-1 in the working build
folder, with the configuration as committed in release 1.1:

.. code-block:: text

   signoff run signoff/fisher_dir_eco1.toml --only frozen --out build/retry/frozen -j 4
   OPEN  frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF PARTIAL fisher_dir-eco1 (not signed off): 0 passed; open: frozen; ...

The ECO's top DEF (``build/eco1/fisher_dir/final.def``) and the release's
(``build/fisher_dir/final.def``) are two files with the same content
(``cmp`` finds no difference), so the command still compares the layouts
rather than their paths and refuses a start equal to the final layout.

A second try named the release's routed database itself as the start
(``build/fisher_dir/final.odb``, in a configuration copied outside the
repository and deleted after the run), which is not the final DEF's file or
format. The command stopped again, now reading it:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 16 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The layout tool writes a newer database schema than the command's own
reader takes, so the command can judge the top's frozen table only from a
DEF, and a DEF of the top of this ECO equals its start. With the first try
in eco1-signoff-1 (the released DEF itself as the final layout) these are
three recorded attempts. The row stays open with its reason, and
``make eco1-check-top-kept`` still stands in for it.

The same day's notes on the sign-off flow warn that a partition's timing
views must be written one corner to a session, and without a driving cell on
the clock port. Both already hold here: ``flow/dir_bank/views.tcl`` and
``flow/fisher_dir/handoff.tcl`` read one corner each and are run once for
each corner by make, and the SDCs set no driving cell while the views are
written. The new check ``make view-corners`` shows it on the views in the
working build folder: every delay table of the bank (280), the top (3,072)
and the sensor (2) is faster at TT than at SS and at FF than at TT; the bank's
``inj_taken`` clock-to-output at zero slew and load reads 281.1 ps at SS,
201.4 ps at TT and 155.1 ps at FF.
