signoff-14: release 1.2.2, six configurations signed off as release runs
========================================================================

``make signoff SIGNOFF_RUN=signoff-14 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` ran on commit c6704ac, in a fresh checkout beside the lock
with an empty ``build/``, from 06:12 to 07:21 on 2026-12-23 (1 h 8 min). The
layout ran at four threads and the sign-off command at twelve jobs. CI ran
from a fresh clone of the same commit beside its first minutes. The run
ended ``signoff: every step passed``.

It is the first release run with ``scan_en`` timed against both clocks in
the shift SDC files of the tops (scan-en-hold-1), so each top's sign-off
times the hold of ``scan_en`` into the APB domain's scan flops and clock
gates, and ``make scan-en-hold-fisher_dir``, ``eco2-scan-en-hold`` and
``grade-scan-en-hold`` check that every one of them is timed, each with its
failing case. No layout changed.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   every pclk pin timed, worst hold 60.6 ps                          (release top; its case fails as it must)
   worst setup 87.0 ps, worst hold 30.3 ps / worst setup 362.9 ps, worst hold 9.7 ps   (release flat, SS / FF)
   12 passed, 0 failed / 16 passed, 0 failed / 40 passed, 0 failed  (release targets, floorplans)
   ways 6: 12 passed, 0 failed / ways 7: 12 passed, 0 failed
   SIGNOFF PASS dir_bank-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco1-stage-cases: the ECO stage stopped on each of 8 bad starts with its message
   eco2-bench-cases: every case passed or failed as listed
   SIGNOFF PASS fisher_dir-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   every pclk pin timed, worst hold 61.2 ps                          (ECO 2 top; its case fails as it must)
   worst setup 87.4 ps, worst hold 23.1 ps / worst setup 385.0 ps, worst hold 6.7 ps   (ECO 2 flat, SS / FF)
   check_bumps: 5 passed, 0 failed                                   (ECO 2 top)
   Verdict: EQUIVALENT (exit 0)                                      (ECO 2 top)
   signoff-eco2: every step passed
   SIGNOFF PASS dir_bank-1ghz: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir-1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   every pclk pin timed, worst hold 103.4 ps                         (grade top; its case fails as it must)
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
     - ``50929a9f...``, signoff-13's
   * - ``fisher_dir``
     - SIGNOFF PASS, release run
     - +100.9 / +9.6 ps
     - 30 of 30
     - 99.622% / 99.588%
     - ``534679aa...``, signoff-13's
   * - ``dir_bank-eco1``
     - SIGNOFF PASS, release run
     - +73.0 / +10.0 ps
     - 29 of 30
     - 98.834% / 98.889%
     - ``25d99a79...``, signoff-13's
   * - ``fisher_dir-eco2``
     - SIGNOFF PASS, release run
     - +148.3 / +6.7 ps
     - 30 of 30
     - 99.624% / 99.593%
     - ``adc21f41...``, signoff-13's
   * - ``dir_bank-1ghz``
     - SIGNOFF PASS, release run
     - +66.6 / +10.2 ps
     - 29 of 30
     - 98.834% / 98.889%
     - ``4f21317a...``, signoff-13's
   * - ``fisher_dir-1ghz``
     - SIGNOFF PASS, release run
     - +48.4 / +8.1 ps
     - 30 of 30
     - 99.624% / 99.593%
     - ``0e243b06...``, signoff-13's

Every final DEF equals signoff-13's, so the figures of eco2-signoff-1 and
grade-scan-en-1 hold for this release. The record check passed at every
configuration against the figures that scan-en-hold-1 wrote: the tops'
excepted endpoints (21,368 at the release's top, 21,464 at ECO 2's, 21,302
at the grade's) and timed endpoints (44,238 and 44,430 at the 800 MHz tops)
differ from signoff-13's by the reach of the shift bound from ``scan_en``
and the capture paths that the 800 MHz shift mode now times. Each
configuration's control mutants were 19 of 20 caught; the one survivor at
each is a stuck condition in the bank's sweep (``bank_sweep.sv``, the
``settle`` state), as in signoff-13.

The run wrote the integration notes' tables in its checkout, and they were
taken into the tree as written: the release's, ECO 2's (status and
interface slack, first written by this run) and the grade's, which until
now showed the grade of signoff-12.

Not run here: the spare base (deferred) and ECO 1's top (superseded), which
``make signoff`` no longer builds, and ``make bench-period-cases``, which is
outside it.

CI (``.ci/run``) passed 22 of 22 targets on the same commit from a fresh
clone with an empty home, in about 8 minutes beside the release run, with
the function checks of ``fisher_dir``, ``dir_bank``, ``fisher_dir-eco2``
and ``dir_bank-eco1``.
