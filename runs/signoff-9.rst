signoff-9: release 1.0.1 and ECO 1 signed off again, the grade refused at its first step
=========================================================================================

``make signoff SIGNOFF_RUN=signoff-9 SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS="--release --record" SIGNOFF_JOBS=12`` ran on commit
a711857, in a checkout beside the lock with an empty ``build/``, from 21:52
to 22:58. The layout ran at four threads, as ever, and the sign-off command
at twelve jobs. The grade's first configuration was to record its figures in
the same run, but the sign-off command refuses ``--record`` beside
``--release``:

.. code-block:: text

   signoff: make --no-print-directory signoff-1ghz SIGNOFF_RUN=signoff-9
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run was stopped there, with the grade's steps still to come, and the
grade's figures were then recorded in a run of their own
(runs/grade-signoff-2.rst).

Release 1.0.1 and ECO 1 passed every step, each sign-off run a release run:

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (release, flat)
   run func FF    worst setup 362.9 ps, worst hold 9.7 ps
   12 passed, 0 failed / 16 passed, 0 failed / 40 passed, 0 failed  (targets, floorplans)
   XCHECK PASS dir_bank / XCHECK PASS fisher_dir / SCAN PASS, both levels
   ways 6: 12 passed, 0 failed / ways 7: 12 passed, 0 failed
   handoff_check: 41 files, 41 passed, 0 failed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   eco1-stage-cases: the ECO stage stopped on each of 8 bad starts with its message
   PASS  frozen       25 of 25 items passed
   SIGNOFF PASS fisher_dir-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   top kept: 2 passed, 0 failed
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (ECO 1, flat)
   handoff_check: 12 files, 12 passed, 0 failed                      (ECO 1 views)

The final DEFs of the release and of ECO 1 are byte for byte those of
signoff-8 (SHA-256 ``50929a9f...`` for the bank, ``534679aa...`` for the
top, ``25d99a79...`` for the ECO bank), as is the bank's GDS
(``7225af68...``), although the layout scripts now read a grade's
constraints and settings. With twelve jobs the release's top sign-off took
20 minutes against 55 at four.

Before this run, ``make -n signoff`` was tried once in the working checkout
as a syntax check. It is no dry run: each step calls make, so make runs the
whole recipe, and it started a real sign-off of the release's top in that
checkout's build folder (SIGNOFF PASS, not a release run). The README now
says so.
