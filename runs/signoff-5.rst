signoff-5: release 1.1.1 on a new machine, stopped during the top's sign-off
============================================================================

The machine was replaced before this session, and no build folder of an
earlier session was left. ``make signoff SIGNOFF_RUN=signoff-5`` was started
on commit dd629de (release 1.1.1's layouts and flow, with later records
only), in the project's checkout beside the lock, with an empty ``build/``
at four threads.

It rebuilt the release's bank and signed it off in about 19 minutes:

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``lock`` was compared and passed. It then laid out the release's top to
its final DEF, with 0 markers left by the router. Both final DEFs are byte
for byte those of signoff-2, signoff-3 and signoff-4 (SHA-256 ``50929a9f...``
for the bank and ``534679aa...`` for the top), so release 1.0.1 rebuilds
exactly from the committed files on this machine. The ECO stage, run alone
on that bank with the stage scripts of e6d27aa, wrote the ECO bank's DEF of
signoff-4 (``25d99a79...``; runs/eco1-stage-cases-3.rst).

The run was stopped during the top's sign-off, at 31 minutes, once the
changes of e6d27aa and 24e2bd0 were committed, so that one whole run on the
new commit (signoff-6) would take its place. It has no verdict for the top
or for ECO 1, and no own script ran.
