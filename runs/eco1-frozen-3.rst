eco1-frozen-3: the top's frozen table of ECO 1, from a database the command reads
=================================================================================

The pending row ``fisher_dir-eco1:frozen`` had a ``tool:`` reason after
three attempts (eco1-signoff-1 and eco1-frozen-2): the sign-off command
(``signoff 1.6d``) refused the released top's DEF as the start, since the
ECO's top DEF is a copy of it ('frozen.start is the final layout itself'),
and could not read the release's routed database, which the place-and-route
tool writes in a newer schema (0.139 against the command's 0.129).

The fourth attempt gives the command the released top as a database in
its own schema. OpenROAD, whose reader the command uses, reads the
technology and cell LEF, the queue SRAM's abstract, the bank's LEF and the
sensor's LEF, then the released top's routed DEF, and writes the database
(``flow/fisher_dir/start_db.tcl``, make target
``build/eco1/fisher_dir/start.odb``, about 10 s). The top's ``[frozen]``
table now starts from it, with the same ``keep`` list (ports, netlist,
clock tree, placement, base layers on M1 to M9 and V1 to V8, pins, pin order
and outline).

The run, on the released top rebuilt on 2026-12-21 (final DEF byte for
byte that of signoff-4, SHA-256 ``534679aa...``), with the configuration as
committed in 24e2bd0 and the check alone:

.. code-block:: text

   signoff run signoff/fisher_dir_eco1.toml --only frozen --out build/retry/frozen -j 4
   PASS  frozen       25 of 25 items passed, 156 s
           note: nothing fails under the pending row fisher_dir-eco1:frozen in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PARTIAL fisher_dir-eco1 (not signed off): 1 passed; ...

The command compared the ECO's top with the release's item by item, and
the row was removed, so nothing is pending. In the whole sign-off of the
ECO's top in ``make signoff`` (signoff-6, commit 9c7a536, as a release run)
the table passed again, 25 of 25 items in 227 s, and the run ended SIGNOFF
PASS.

``make eco1-check-top-kept`` stays in ``make signoff`` beside the table: it
shows that the release's and the ECO's sign-off runs read the same top DEF
and netlist, byte for byte.
