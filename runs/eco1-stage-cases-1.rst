eco1-stage-cases-1: the ECO stage's guards on bad starts
========================================================

``flow/dir_bank/eco.tcl`` finds the registers and nets of ECO 1 by query and
stops where a query is missing or ambiguous, where the bank is not the one
it was written for, and where the router changed a clock net's wiring. None
of these guards had been seen to fail. ``make eco1-stage-cases`` now writes
four copies of the routed release bank, each with one change
(``flow/dir_bank/eco_cases.tcl``), runs the ECO stage on each, and requires
it to fail with the guard's own message. It ran in 9 s on the routed bank of
release 1.0.1 in the working build folder (the bank's final DEF is byte for
byte that of signoff-2):

.. list-table::
   :header-rows: 1

   * - Case
     - Change in the start database
     - Where the stage stopped
   * - ``missing_register``
     - ``stage2_write$_DFF_P_`` renamed
     - ``eco: no instance stage2_write$_DFF_P_``, at the first query
   * - ``seven_ways``
     - way 7's SRAM removed
     - ``eco: the write-back OR is built for eight ways``, after the moves of
       ways 0 to 6 were found and before any cell was added
   * - ``shared_cone``
     - the D pin of ``inject_done`` joined to the net that drives way 0's
       write enable through an inverter (``_01552_``, from ``_07569_``)
     - ``eco: _07569_/A2 reaches ^g_way\[0\].u_way_ram.u_macro/(we_in|ce_in|wd_in\[[0-9]+\])$
       and other pins``, since moving that gate would change the register
       too
   * - ``clock_net``
     - ``update_write`` (``_07476_``), which the ECO routes anew, marked as
       a clock net
     - ``eco: the router changed the wiring of 1 clock nets``, after the
       routing, the extraction and the reports; the stage's output is left
       in the case's folder but make fails

``make signoff`` runs the cases after the ECO's equivalence check. They need
the routed release bank, so CI, which routes no bank, does not run them.

Not covered by a case: the lookups of a pin without a net, and the
router's markers and antenna violations after the ECO's routing. The guards
on ``update_active`` and on free sites got cases later (eco1-stage-cases-2).
