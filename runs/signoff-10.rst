signoff-10: release 1.0.1, ECO 1 and the 1.0 GHz grade in one make signoff
==========================================================================

``make signoff SIGNOFF_RUN=signoff-10 SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS= SIGNOFF_JOBS=12`` ran on commit 52e4568, in a checkout
beside the lock with an empty ``build/``, from 23:24 to 00:59 (1 h 35 min).
The layout ran at four threads and the sign-off command at twelve jobs. The
release's and ECO 1's four sign-off runs were release runs; the grade's two
were not, because its top has an item in ``tb/pending`` that a release run
would not admit. The run ended ``signoff: every step passed``.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (release, flat)
   12 passed, 0 failed / 16 passed, 0 failed / 40 passed, 0 failed  (targets, floorplans)
   ways 6: 12 passed, 0 failed / ways 7: 12 passed, 0 failed
   handoff_check: 41 files, 41 passed, 0 failed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   eco1-stage-cases: the ECO stage stopped on each of 8 bad starts with its message
   SIGNOFF PASS fisher_dir-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   top kept: 2 passed, 0 failed
   SIGNOFF PASS dir_bank-1ghz: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   OPEN  gatesim      23 of 24 items passed
   SIGNOFF OPEN fisher_dir-1ghz (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, faults
   run func SS    worst setup 52.3 ps, worst hold 29.1 ps            (grade, flat)
   run func FF    worst setup 195.3 ps, worst hold 9.3 ps
   12 passed, 0 failed                                               (grade targets)
   check_bumps: 5 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)                                      (grade bank)
   16 passed, 0 failed / 40 passed, 0 failed                         (grade floorplans)
   handoff_check: 34 files, 34 passed, 0 failed                      (build/handoff/1ghz)
   view_corners: 280 / 3072 / 2 delay tables, 0 failed               (grade bank, top, sensor)
   signoff-1ghz: every step passed
   signoff: every step passed

The final DEFs of the release and of ECO 1 are byte for byte those of
signoff-8 (``50929a9f...`` bank, ``534679aa...`` top, ``25d99a79...`` ECO
bank), and the bank's GDS too (``7225af68...``). The grade's final DEFs are
those that grade-signoff-1 and grade-signoff-2 signed off (``a3744e36...``
bank, ``2bd2f71e...`` top), so their figures and paths hold: bank +37.1 ps
setup at SS and +9.8 ps hold at FF, top +87.8 and +9.3 ps, flat +52.3 and
+9.3 ps, 80.0 mW and 0.51% drop in the bank, 355.7 mW and 1.28% at the top.
The grade bank's record check now compared its figures with
``runs/signoff.csv`` and passed, as did the grade top's.

The grade top is open on its one pending item, the recall run at gate level,
which fails on the testbench's limit of 256 states of a set
(runs/grade-signoff-2.rst). The integration notes were written again by the
run and name signoff-10 for every level and grade.

Release 1.2 still needs this run with the grade's sign-off runs as release
runs, which is possible once the testbench lets the recall run through.
