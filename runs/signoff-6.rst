signoff-6: release 1.1.2, every configuration as a release run
==============================================================

``make signoff SIGNOFF_RUN=signoff-6 SIGNOFF_FLAGS=--release`` ran on
commit 9c7a536, in the project's checkout beside the lock, with an empty
``build/``, at four threads, on the machine that replaced the previous
one (runs/signoff-5.rst). It took 3 h 10 min (11:14 to 14:24; signoff-4
took 1 h 49 min without ``--release`` on the earlier machine, and the
top's mutant check alone took 71 minutes here) and left 8.6 GB.

``SIGNOFF_FLAGS=--release`` makes each of the four sign-off runs inside
``make signoff`` a release run, which admits nothing open; ``report.json``
of each says ``"release": true``. The run rebuilt release 1.0.1 and signed
it off, ran every own script on it, then made ECO 1 in ``build/eco1`` and
signed off both of its levels, with every own script again. It ended
``signoff: every step passed``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  lock         2 of 2 items passed
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (release, flat)
   run func FF    worst setup 362.9 ps, worst hold 9.7 ps
   12 passed, 0 failed / 16 passed, 0 failed / 40 passed, 0 failed  (targets, floorplans)
   XCHECK PASS dir_bank / XCHECK PASS fisher_dir / SCAN PASS, both levels
   ways 6: 12 passed, 0 failed / ways 7: 12 passed, 0 failed
   handoff_check: 41 files, 41 passed, 0 failed
   view_corners: 280 / 3072 / 2 delay tables (bank, top, sensor), 0 failed
   PASS  frozen       7 of 7 items passed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   eco1-stage-cases: the ECO stage stopped on each of 8 bad starts with its message
   compare_views: every port arc within 2.0 ps or 1.0%, and the clock insertion within 1.0 ps
   PASS  frozen       25 of 25 items passed
   SIGNOFF PASS fisher_dir-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   top kept: 2 passed, 0 failed
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (ECO 1, flat)
   run func FF    worst setup 363.3 ps, worst hold 9.7 ps
   12 passed, 0 failed                                               (ECO 1 targets)
   XCHECK PASS dir_bank / XCHECK PASS fisher_dir / SCAN PASS, both levels, ECO 1 netlists
   handoff_check: 12 files, 12 passed, 0 failed                      (ECO 1 views)
   view_corners: 280 delay tables, 0 failed                          (ECO 1 bank)
   signoff: every step passed

``lock`` was compared in all four runs and passed. The top of ECO 1 is now
SIGNOFF PASS: its ``[frozen]`` table starts from the released top written as
a database that the command reads (runs/eco1-frozen-3.rst) and passed its
25 items, so no pending row is left and the release run of the ECO's top,
never made before, passed.

The final DEFs are byte for byte those of signoff-2, signoff-3 and
signoff-4 (SHA-256 ``50929a9f...`` for the bank, ``534679aa...`` for the
top, ``25d99a79...`` for the ECO bank; the ECO's top DEF is the release's),
and every figure equals signoff-4's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS / hold at FF (ps)
     - Static drop
     - Mutants caught
   * - ``dir_bank``
     - +73.0 / +10.0
     - 0.38%
     - 28 of 30
   * - ``fisher_dir``
     - +100.9 / +9.6
     - 1.03%
     - 28 of 30
   * - ``dir_bank-eco1``
     - +73.0 / +10.0 (20 cells added, 16 removed, 87 nets rerouted)
     - 0.38%
     - 28 of 30
   * - ``fisher_dir-eco1``
     - +100.9 / +9.6 (nothing added, removed or rerouted)
     - 1.03%
     - 28 of 30

The ECO stage's log in this run shows the changes of e6d27aa: ``eco: no
router markers`` and ``eco: antennas not checked: the technology LEF has no
antenna rules`` (the kit has none), and the eight bad starts of
runs/eco1-stage-cases-3.rst each stopped the stage with their message.

``doc/integration.rst`` was written again by the run's integration tables,
which now name signoff-6; no figure in it changed.
