eco1-signoff-1: ECO 1 signed off at both levels
================================================

The ECO bank of bank-eco-1 and the released top went through the ECO's two
sign-off configurations in the build folder of signoff-2's layouts (the
bank's release DEF byte for byte signoff-2's, the top's that of
top-signoff-6), with the flow of commit 9e7c757 and the configurations as
committed in 5f1600a:

.. code-block:: text

   signoff run signoff/dir_bank_eco1.toml --record --out build/eco1/signoff-bank -j 4
   make eco1-final-fisher_dir
   signoff run signoff/fisher_dir_eco1.toml --record --out build/eco1/signoff-top -j 4
   make eco1-check-top-kept eco1-flat-timing eco1-check-targets handoff-eco1

Both runs wrote their figures to ``runs/signoff.csv`` under
``dir_bank-eco1`` and ``fisher_dir-eco1``.

.. code-block:: text

   SIGNOFF PASS dir_bank-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL fisher_dir-eco1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
   PASS final.def: build/eco1/fisher_dir/final.def equals build/fisher_dir/final.def (534679aa7594), as both runs read it
   PASS synth.v: build/fisher_dir/synth.v equals build/fisher_dir/synth.v (229e29107401), as both runs read it
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps
   run func FF    worst setup 363.3 ps, worst hold 9.7 ps
   12 passed, 0 failed                        (target check)
   XCHECK PASS dir_bank / XCHECK PASS fisher_dir / SCAN PASS, both levels
   handoff_check: 12 files, 12 passed, 0 failed

The top's frozen table
----------------------

The top's configuration first pointed ``[files] def`` at the released top's
DEF, and the command stopped with ``frozen.start is the final layout
itself``. The ECO's top was then given a copy of that DEF
(``build/eco1/fisher_dir/final.def``), and the command stopped the same way:
it compares the layouts, not their paths, and refuses a start equal to the
final layout. An ECO that changes only the bank leaves the top's database
exactly as released, so the table cannot be judged by the command. The item
stands in ``tb/pending`` as ``fisher_dir-eco1:frozen`` with a ``tool:``
reason, and ``make eco1-check-top-kept`` stands in: it reads the digests with
which the release's and the ECO's sign-off runs read the top's DEF and
netlist, requires them equal, and hashes both files again
(``make check-top-kept-cases`` shows it failing on two different tops). With
the row in place the top's verdict is SIGNOFF OPEN (``--only lock,frozen``
after the run); the whole run above had started before the row was written
and so ended FAIL on the same item. Every other check of the top passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (signoff-2)
     - ECO 1 (eco1-signoff-1)
   * - bank setup at SS / hold at FF (ps)
     - +73.0 / +10.0
     - +73.0 / +10.0
   * - top setup at SS / hold at FF (ps)
     - +100.9 / +9.6
     - +100.9 / +9.6
   * - flat setup at SS / hold at FF (ps), all four placements
     - +87.0 / +9.7
     - +87.0 / +9.7
   * - clock arrival across a bank port, SS / FF (own bound 30 ps)
     - 26.0 / 16.6 ps
     - 26.0 / 16.6 ps
   * - bank cells placed / cell area (um2)
     - 9,071 / 1,248.9
     - 9,075 / 1,250.4
   * - bank cells added / removed / moved, nets rerouted
     -
     - 20 / 16 / 0, 87
   * - bank views against the release's, largest port arc / insertion
     -
     - 2.66 ps (``res_err_way[0]`` clock to output at SS) / 0.01 ps
   * - static drop, bank / top (limits 0.5% / 2.0%)
     - 0.38% / 1.03%
     - 0.38% / 1.03%
   * - mutants caught, bank / top (all, control)
     - 28 of 30, 19 of 20 / 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 / 28 of 30, 19 of 20

The ECO's change lies between registers of the bank's second stage and the
SRAM pins, where the worst path has 176.7 ps of setup (bank-eco-1), so no
slack of either level moved. The top's check ``levels`` passed on the ECO
bank's run, on its GDS and the patched RTL.

Not run here
------------

``signoff run --release`` was not run on these outputs; the release run of
the ECO's configurations follows ``make signoff`` from an empty build folder.
