signoff-3: release 1.0.1 and ECO 1 from an empty build folder
==============================================================

``make signoff`` ran on commit e74a837, in a fresh checkout of that commit
whose ``build/`` was an empty folder, at four threads, in 1 h 47 min and
6.3 GB. It rebuilt release 1.0.1 in ``build/`` and ran every step of
signoff-2 on it, then made the ECO's patched copy, synthesized it, ran the
ECO stage on the routed release bank, wrote the ECO bank's views, and
signed off both levels of ECO 1 in ``build/eco1`` with equivalence, the
view comparison, the top-kept check, flat timing in all four placements, the
target, four-state and scan checks and the ECO's hand-off views. The run
ended ``signoff: every step passed``.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (release, flat)
   run func FF    worst setup 362.9 ps, worst hold 9.7 ps
   12 passed, 0 failed / 16 passed, 0 failed / 40 passed, 0 failed  (targets, floorplans)
   handoff_check: 41 files, 41 passed, 0 failed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   compare_views: every port arc within 2.0 ps or 1.0%, and the clock insertion within 1.0 ps
   SIGNOFF OPEN fisher_dir-eco1 (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
   top kept: 2 passed, 0 failed
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps            (ECO 1, flat)
   run func FF    worst setup 363.3 ps, worst hold 9.7 ps
   12 passed, 0 failed                                               (ECO 1 targets)
   XCHECK PASS dir_bank / XCHECK PASS fisher_dir / SCAN PASS, both levels, ECO 1 netlists
   handoff_check: 12 files, 12 passed, 0 failed                      (ECO 1 views)
   signoff: every step passed

The final DEFs of the release are byte for byte those of signoff-2, and the
ECO bank's final DEF is that of bank-eco-1 and eco1-signoff-1. Both ECO
runs compared their figures with ``runs/signoff.csv`` and passed ``record``.
The top of ECO 1 is SIGNOFF OPEN on its one pending row,
``fisher_dir-eco1:frozen``: the command refuses the ``[frozen]`` table
because the ECO's top DEF equals its start, the released top, and
``make eco1-check-top-kept`` stands in (eco1-signoff-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - ECO 1
   * - bank setup at SS / hold at FF (ps)
     - +73.0 / +10.0
     - +73.0 / +10.0
   * - top setup at SS / hold at FF (ps)
     - +100.9 / +9.6
     - +100.9 / +9.6
   * - flat, all four placements, setup at SS / hold at FF (ps)
     - +87.0 / +9.7
     - +87.0 / +9.7
   * - clock arrival across a bank port, SS / FF (own bound 30 ps)
     - 26.0 / 16.6 ps
     - 26.0 / 16.6 ps
   * - bank cells added / removed / moved, nets rerouted
     -
     - 20 / 16 / 0, 87

Release runs
------------

Release 1.0.1 passed its release bars in signoff-2. Of the ECO's
configurations, ``signoff run signoff/dir_bank_eco1.toml --release`` ran on
this run's outputs (below). The top's configuration cannot pass a release
run while its ``tool:`` row is open, since a release admits nothing open,
and was not run with ``--release``.

.. code-block:: text

   signoff run signoff/dir_bank_eco1.toml --release --out build/eco1/signoff-bank-release -j 4
   PASS  frozen       7 of 7 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
