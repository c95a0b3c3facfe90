signoff-11: release 1.0.1, ECO 1 and the 1.0 GHz grade, with the routed levels' equivalence checks
===================================================================================================

``make signoff SIGNOFF_RUN=signoff-11 SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS= SIGNOFF_JOBS=12`` ran on commit eedca6c, in a checkout
beside the lock with an empty ``build/``, from 01:25 to 03:07 on 2026-12-22
(1 h 41 min; a CI run of ten minutes ran beside its first part). The layout
ran at four threads and the sign-off command at twelve jobs. The release's
and ECO 1's four sign-off runs were release runs; the grade's two were not,
because its top has an item in ``tb/pending`` that a release run would not
admit. The run ended ``signoff: every step passed``.

It is signoff-10's run with the project's own equivalence checks of the
routed levels added (runs/top-eqcheck-1.rst): the routed bank
(``make eqcheck-dir_bank-final``), the routed top with the bank and the
sensor as boxes (``make eqcheck-fisher_dir``) and its bad case, for the
release and, in ``make grade-eqcheck``, for the grade.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   Verdict: EQUIVALENT (exit 0)                                      (routed bank)
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Verdict: EQUIVALENT (exit 0)                                      (routed top)
   eqcheck-fisher_dir-cases: swapped bank inputs found not equivalent
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (release, flat)
   run func FF    worst setup 362.9 ps, worst hold 9.7 ps
   12 passed, 0 failed / 16 passed, 0 failed / 40 passed, 0 failed  (targets, floorplans)
   ways 6: 12 passed, 0 failed / ways 7: 12 passed, 0 failed
   handoff_check: 41 files, 41 passed, 0 failed
   view_corners: 280 / 3072 / 2 delay tables, 0 failed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)                                      (ECO bank)
   eco1-stage-cases: the ECO stage stopped on each of 8 bad starts with its message
   SIGNOFF PASS fisher_dir-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   top kept: 2 passed, 0 failed
   handoff_check: 12 files, 12 passed, 0 failed                      (ECO 1)
   SIGNOFF PASS dir_bank-1ghz: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   OPEN  gatesim      23 of 24 items passed, 608 s
           fail final/test=recall: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors, after:
           ERROR [1270] bank 3 set 33: 360 possible states, more than the model keeps
   SIGNOFF OPEN fisher_dir-1ghz (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, faults
   run func SS    worst setup 52.3 ps, worst hold 29.1 ps            (grade, flat)
   run func FF    worst setup 195.3 ps, worst hold 9.3 ps
   12 passed, 0 failed                                               (grade targets)
   check_bumps: 5 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)                                      (grade bank, placed)
   Verdict: EQUIVALENT (exit 0)                                      (grade bank, routed)
   Verdict: EQUIVALENT (exit 0)                                      (grade top, routed)
   eqcheck-fisher_dir-cases: swapped bank inputs found not equivalent (grade top)
   16 passed, 0 failed / 40 passed, 0 failed                         (grade floorplans)
   handoff_check: 34 files, 34 passed, 0 failed                      (build/handoff/1ghz)
   view_corners: 280 / 3072 / 2 delay tables, 0 failed               (grade bank, top, sensor)
   signoff-1ghz: every step passed
   signoff: every step passed

The final DEFs are those of signoff-10, byte for byte: release
``50929a9f...`` bank and ``534679aa...`` top (signoff-8's), ECO bank
``25d99a79...``, grade ``a3744e36...`` bank and ``2bd2f71e...`` top, and the
bank's GDS ``7225af68...``. The figures of signoff-10 therefore stand: release
bank +73.0 / +10.0 ps, top +100.9 / +9.6 ps, flat +87.0 / +9.7 ps; grade bank
+37.1 / +9.8 ps, top +87.8 / +9.3 ps, flat +52.3 / +9.3 ps (setup at SS /
hold at FF). The grade's two sign-off runs compared their figures with
``runs/signoff.csv`` (``record``) and passed that comparison.

The sign-off command's ``rtl`` check of the grade top again rests 6 of its
22,094 compare points on 20,000 random cycles; the project's own check now
proves the routed top's logic between its ports and the boxes' pins in full,
with ``scan_en`` at 0 and the clock pulse guard off (two clocks).

The grade top stays open on its one pending item, the recall run at gate
level, which fails on the testbench's limit of 256 states of a set
(runs/grade-signoff-2.rst). recall-limit-1 showed that with the limit at
1,024 in a scratch copy of the testbench every gate-level run of the routed
grade top passes; the repository's testbench is unchanged. The integration
notes were written again by this run and name signoff-11 for every level and
grade; their figures are signoff-10's.

Release 1.2 still needs this run with the grade's sign-off runs as release
runs, which is possible once the testbench lets the recall run through.
