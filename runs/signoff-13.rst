signoff-13: release 1.2.1, six configurations signed off as release runs
========================================================================

``make signoff SIGNOFF_RUN=signoff-13 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` ran on commit 75d5471, in a fresh checkout beside the lock
with an empty ``build/``, from 02:45 to 03:46 on 2026-12-23 (1 h 1 min). The
layout ran at four threads and the sign-off command at twelve jobs. CI ran
from a fresh clone of the same commit beside its first minutes. The run
ended ``signoff: every step passed``.

It is the first release run with ECO 2: after release 1.0.1 and the ECO 1
bank it lays out ECO 2's top around the ECO 1 bank and signs it off with
its own checks (``make signoff-eco2``), and the grade is laid out again
from the ECO 2 copy with ``scan_en`` timed in shift. ECO 1's top
(``fisher_dir-eco1``) no longer runs here, since ECO 2's supersedes it.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   worst setup 87.0 ps, worst hold 30.3 ps / worst setup 362.9 ps, worst hold 9.7 ps   (release flat, SS / FF)
   12 passed, 0 failed / 16 passed, 0 failed / 40 passed, 0 failed  (release targets, floorplans)
   ways 6: 12 passed, 0 failed / ways 7: 12 passed, 0 failed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco1-stage-cases: the ECO stage stopped on each of 8 bad starts with its message
   eco2-bench-cases: every case passed or failed as listed
   SIGNOFF PASS fisher_dir-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   worst setup 87.4 ps, worst hold 23.1 ps / worst setup 385.0 ps, worst hold 6.7 ps   (ECO 2 flat, SS / FF)
   check_bumps: 5 passed, 0 failed                                   (ECO 2 top)
   Verdict: EQUIVALENT (exit 0)                                      (ECO 2 top)
   signoff-eco2: every step passed
   SIGNOFF PASS dir_bank-1ghz: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir-1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   worst setup 51.6 ps, worst hold 26.6 ps / worst setup 174.5 ps, worst hold 7.9 ps   (grade flat, SS / FF)
   Verdict: EQUIVALENT (exit 0) x 3                                  (grade bank placed and routed, grade top)
   handoff_check: 34 files, 34 passed, 0 failed                      (build/handoff/1ghz)
   signoff-1ghz: every step passed
   signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Slack (setup at SS / hold at FF)
     - Mutants
     - Lines / branches
     - Final DEF
   * - ``dir_bank``
     - SIGNOFF PASS, release run
     - +73.0 / +10.0 ps
     - 29 of 30
     - 98.834% / 98.889%
     - ``50929a9f...``, signoff-12's
   * - ``fisher_dir``
     - SIGNOFF PASS, release run
     - +100.9 / +9.6 ps
     - 30 of 30
     - 99.622% / 99.588%
     - ``534679aa...``, signoff-12's
   * - ``dir_bank-eco1``
     - SIGNOFF PASS, release run
     - +73.0 / +10.0 ps
     - 29 of 30
     - 98.834% / 98.889%
     - ``25d99a79...``, signoff-12's
   * - ``fisher_dir-eco2``
     - SIGNOFF PASS, release run
     - +148.3 / +6.7 ps
     - 30 of 30
     - 99.624% / 99.593%
     - ``adc21f41...``, eco2-signoff-1's
   * - ``dir_bank-1ghz``
     - SIGNOFF PASS, release run
     - +66.6 / +10.2 ps
     - 29 of 30
     - 98.834% / 98.889%
     - ``4f21317a...``, grade-scan-en-1's
   * - ``fisher_dir-1ghz``
     - SIGNOFF PASS, release run
     - +48.4 / +8.1 ps
     - 30 of 30
     - 99.624% / 99.593%
     - ``0e243b06...``, grade-scan-en-1's

Every final DEF equals that of the run that first made it, so the figures
of eco2-signoff-1 and grade-scan-en-1 hold for this release. Each
configuration's control mutants were 19 of 20 caught; the one survivor at
each is a stuck condition in the bank's sweep (``bank_sweep.sv``, the
``settle`` state), as in signoff-12.

Not run here: ``make bench-period-cases``, which failed after this commit on
its ``latency_hangs`` bad copy, whose patch no longer applied to the
testbench with the completion-bound plusarg; the patch was taken again in
commit 5066ce7, where every case passes or fails as listed. Nor the spare
base (deferred) and ECO 1's top (superseded), which ``make signoff`` no
longer builds.

CI (``.ci/run``) passed 22 of 22 targets on the same commit from a fresh
clone with an empty home, in about 6 minutes, with the function checks of
``fisher_dir``, ``dir_bank``, ``fisher_dir-eco2`` and ``dir_bank-eco1``.
