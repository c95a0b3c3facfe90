signoff-4: release 1.1.1 from an empty build folder
===================================================

``make signoff SIGNOFF_RUN=signoff-4`` ran on commit 92da091, in a fresh
checkout of that commit whose ``build/`` was an empty folder, at four
threads, in 1 h 49 min and 6.1 GB. It rebuilt release 1.0.1 in ``build/``
and signed it off, ran flat timing, the target, floorplan, four-state and
scan checks, the testbench at six and seven ways, the hand-off views and
the order of the views by corner, then made ECO 1 in ``build/eco1`` with its
sign-off at both levels, equivalence, the ECO stage's bad starts, the view
comparison, the top-kept check, flat timing, the target, four-state and scan
checks, the ECO's hand-off views and the order of the ECO bank's views. The
run ended ``signoff: every step passed``.

.. code-block:: text

   SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (release, flat)
   run func FF    worst setup 362.9 ps, worst hold 9.7 ps
   12 passed, 0 failed / 16 passed, 0 failed / 40 passed, 0 failed  (targets, floorplans)
   XCHECK PASS dir_bank / XCHECK PASS fisher_dir / SCAN PASS, both levels
   ways 6: 12 passed, 0 failed / ways 7: 12 passed, 0 failed
   handoff_check: 41 files, 41 passed, 0 failed
   view_corners: 280 / 3072 / 2 delay tables (bank, top, sensor), 0 failed
   SIGNOFF PASS dir_bank-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   eco1-stage-cases: the ECO stage stopped on each of 4 bad starts with its message
   compare_views: every port arc within 2.0 ps or 1.0%, and the clock insertion within 1.0 ps
   SIGNOFF OPEN fisher_dir-eco1 (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults
   top kept: 2 passed, 0 failed
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (ECO 1, flat)
   run func FF    worst setup 363.3 ps, worst hold 9.7 ps
   12 passed, 0 failed                                               (ECO 1 targets)
   XCHECK PASS dir_bank / XCHECK PASS fisher_dir / SCAN PASS, both levels, ECO 1 netlists
   handoff_check: 12 files, 12 passed, 0 failed                      (ECO 1 views)
   view_corners: 280 delay tables, 0 failed                          (ECO 1 bank)
   signoff: every step passed

The checkout lay in a cache folder outside the project's folder, where the
sign-off command finds no lock to compare, so ``lock`` was not applicable in
the four runs above; signoff-3 compared it, from a checkout beside the lock.
The release runs below were made from such a checkout of the same commit,
whose ``build`` was a link to this run's build folder, and compared the lock.

The final DEFs are byte for byte those of signoff-2 and signoff-3 (release
bank ``50929a9f``, top ``534679aa``, ECO bank ``25d99a79``, the first
digits of their SHA-256), and every figure above equals signoff-3's: setup
at SS +73.0 ps at the bank and +100.9 ps at the top, hold at FF +10.0 and
+9.6 ps, static drop 0.38% and 1.03%, coverage 98.8% and 99.6% of lines,
28 of 30 mutants caught at each level.

``doc/integration.rst`` was written again by the run's integration tables,
which now name signoff-4; no figure in it changed.

Release runs
------------

The three configurations that can pass a release run were run with
``--release``, one at a time at four threads, from a checkout of commit
92da091 beside the lock whose ``build`` linked to this run's build folder,
each with its own ``--out``:

.. code-block:: text

   signoff run signoff/dir_bank.toml --release --out build/release/dir_bank -j 4
   PASS  lock         2 of 2 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/fisher_dir.toml --release --out build/release/fisher_dir -j 4
   PASS  lock         2 of 2 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/dir_bank_eco1.toml --release --out build/release/dir_bank_eco1 -j 4
   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 9, 35 and 9 minutes. The top of ECO 1 was not run with
``--release``: a release run admits nothing open, and its ``tool:`` row
``fisher_dir-eco1:frozen`` is open (runs/eco1-frozen-2.rst).
