signoff-12: release 1.2, six configurations signed off as release runs
=======================================================================

``make signoff SIGNOFF_RUN=signoff-12 SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` ran on commit 3777f42, in a checkout beside the lock with
an empty ``build/``, from 04:42 to 06:23 on 2026-12-22 (1 h 41 min). The
layout ran at four threads and the sign-off command at twelve jobs, and a
seed sweep of the simulator at three threads ran beside its first hour. The
grade's two sign-off runs took the release flags this time, so all six
configurations ran as release runs. The run ended ``signoff: every step
passed``.

It is signoff-11's run on the testbench with the reference model of
model-states-1: a free way's old fields cleared in the states kept, the
state lists reduced through keys, and the limit at 16,384 states of one set.
``tb/pending`` is gone, so no configuration had a pending item.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   Verdict: EQUIVALENT (exit 0)                                      (routed bank)
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Verdict: EQUIVALENT (exit 0)                                      (routed top)
   eqcheck-fisher_dir-cases: swapped bank inputs found not equivalent
   worst setup 87.0 ps, worst hold 30.3 ps / worst setup 362.9 ps, worst hold 9.7 ps   (flat, SS / FF)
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
   SIGNOFF PASS fisher_dir-1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   worst setup 52.3 ps, worst hold 29.1 ps / worst setup 195.3 ps, worst hold 9.3 ps   (grade flat, SS / FF)
   12 passed, 0 failed                                               (grade targets)
   check_bumps: 5 passed, 0 failed
   Verdict: EQUIVALENT (exit 0) x 3                                  (grade bank placed and routed, grade top)
   eqcheck-fisher_dir-cases: swapped bank inputs found not equivalent (grade top)
   16 passed, 0 failed / 40 passed, 0 failed                         (grade floorplans)
   handoff_check: 34 files, 34 passed, 0 failed                      (build/handoff/1ghz)
   view_corners: 280 / 3072 / 2 delay tables, 0 failed               (grade bank, top, sensor)
   signoff-1ghz: every step passed
   signoff: every step passed

The final DEFs are signoff-11's, byte for byte: release ``50929a9f...`` bank
and ``534679aa...`` top, ECO bank ``25d99a79...``, grade ``a3744e36...`` bank
and ``2bd2f71e...`` top, and the bank's GDS ``7225af68...``. The sign-off
reports give the same slacks (setup at SS / hold at FF):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Slack
     - Mutants (control)
     - Lines / branches
   * - ``dir_bank``
     - SIGNOFF PASS, release run
     - +73.0 / +10.0 ps
     - 29 of 30 (19 of 20)
     - 98.834% / 98.889%
   * - ``fisher_dir``
     - SIGNOFF PASS, release run
     - +100.9 / +9.6 ps
     - 30 of 30 (19 of 20)
     - 99.622% / 99.588%
   * - ``dir_bank-eco1``
     - SIGNOFF PASS, release run
     - +73.0 / +10.0 ps
     - 29 of 30 (19 of 20)
     - 98.834% / 98.889%
   * - ``fisher_dir-eco1``
     - SIGNOFF PASS, release run
     - +100.9 / +9.6 ps
     - 30 of 30 (19 of 20)
     - 99.622% / 99.588%
   * - ``dir_bank-1ghz``
     - SIGNOFF PASS, release run
     - +37.1 / +9.8 ps
     - 29 of 30 (19 of 20)
     - 98.834% / 98.889%
   * - ``fisher_dir-1ghz``
     - SIGNOFF PASS, release run
     - +87.8 / +9.3 ps
     - 30 of 30 (19 of 20)
     - 99.622% / 99.588%

Flat timing gave +87.0 / +9.7 ps for the release and ECO 1 and +52.3 /
+9.3 ps for the grade, as in signoff-11.

States kept by the model
------------------------

Every bench and gate-level run now prints the most states that the model
kept for one set. Over the sign-off's runs (in each configuration the twelve
RTL runs, and twelve runs from each of four starts on the synthesized and
on the routed netlist):

.. list-table::
   :header-rows: 1

   * - Configuration
     - RTL, recall / any run
     - Synthesized, recall / any run
     - Routed, recall / any run
   * - ``dir_bank``, ``dir_bank-eco1``, ``dir_bank-1ghz``
     - 48 / 96
     - 48 / 96
     - 36 / 36
   * - ``fisher_dir``, ``fisher_dir-eco1``
     - 48 / 96
     - 36 / 72
     - 36 / 38
   * - ``fisher_dir-1ghz``
     - 48 / 96
     - 36 / 72
     - 360 / 360

The routed grade top's recall run keeps 360 states of bank 3 set 33 from all
four starts, the draw that failed at the old limit of 256 (grade-signoff-2).
The largest count in any run of the sign-off is 360, against the limit of
16,384.

``doc/integration.rst`` was written again by the run's integration tables:
it names signoff-12 for every level and grade, and the grade top's verdict
is now PASS. No figure in it changed.

CI
--

CI (``.ci/run`` in a fresh clone with an empty home) on the commit of this
record, 7bef52e, failed one of 23 targets: ``bench-ways`` failed 8 of 12
runs at six and at seven ways, because ``make model-states`` had given
MODEL_WAYS, the variable with which bench-ways sets the ways of its model
copy, a default of eight (the copies ran at eight ways in banks of six and
seven). signoff-12's commit predates that target, and its six- and seven-way
runs passed. With the variables renamed, CI passed 23 of 23 on commit
39a343f in 7 min 6 s, ``model-limit-cases`` included.
