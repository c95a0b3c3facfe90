signoff-8: release 1.1.3, the testbench's pseudo-LRU cases and the shared layout procedures
===========================================================================================

``make signoff SIGNOFF_RUN=signoff-8 SIGNOFF_FLAGS=--release`` ran on
commit f9623ff, in the project's checkout beside the lock, with an empty
``build/``, at four threads, from 16:30 to 19:05 (2 h 34 min; signoff-6 took 3 h 10 min on this
machine). Every sign-off run inside it
was a release run (``"release": true`` in each ``report.json``), and the
run ended ``signoff: every step passed``.

The commit holds, against release 1.1.2 (signoff-6):

- the layout scripts' shared procedures and the single GDS merge script,
  which already laid the bank and the top out to signoff-6's DEFs in the
  stopped run signoff-7;
- the errors run's pseudo-LRU cases, which flip bits of pseudo-LRU words
  through a backdoor of the SRAM model, and the reference model's reading
  of those words through their code (tb/README.rst, Pseudo-LRU backdoor);
- the specification's rules for an uncorrectable pseudo-LRU word, which the
  cases check.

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

The final DEFs are byte for byte those of signoff-2, signoff-4 and
signoff-6 (SHA-256 ``50929a9f...`` for the bank, ``534679aa...`` for the
top, ``25d99a79...`` for the ECO bank), and the bank's GDS is signoff-6's
file (``7225af68...``). The top's GDS has no dates now and is not the same
file as signoff-6's; before signoff-7, the merge of signoff-6's top DEF with
the new script gave a layout equal to signoff-6's GDS.
Timing, drop and sizes equal signoff-6's.

The mutant check caught more. It draws the same mutants as before, since
the RTL is the same, and the errors run's new cases catch the three
survivors that tb/README.rst had argued away: at the top the zeroing of an
uncorrectable pseudo-LRU word (mutant 12) and a stuck write data bit of the
pseudo-LRU SRAM (24), at the bank the bound on the syndrome (7). Both
levels of ECO 1 catch their twins.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, signoff-6
     - Mutants, signoff-8
     - Lines / branches, signoff-8
     - Survivors left
   * - ``dir_bank``
     - 28 of 30, control 19 of 20
     - 29 of 30, control 19 of 20
     - 98.8% / 98.9%
     - 24 (owner with a recall), control 106 (input valid reset)
   * - ``fisher_dir``
     - 28 of 30, control 19 of 20
     - 30 of 30, control 19 of 20
     - 99.6% / 99.6%
     - control 107 (settle counter)
   * - ``dir_bank-eco1``
     - 28 of 30, control 19 of 20
     - 29 of 30, control 19 of 20
     - 98.8% / 98.9%
     - 25 (owner with a recall), control 105 (input valid reset)
   * - ``fisher_dir-eco1``
     - 28 of 30, control 19 of 20
     - 30 of 30, control 19 of 20
     - 99.6% / 99.6%
     - control 109 (settle counter)

The branches not reached are the bank's handling of the reserved opcode,
which the request ingress drops before it reaches a bank. Each survivor
left has its reason in tb/README.rst, Mutants that no port can show.

``doc/integration.rst`` was written again by the run's integration tables,
which now name signoff-8; no figure in it changed.
