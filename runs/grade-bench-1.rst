grade-bench-1: the grade's bench, gate-level, coverage and mutant runs at 1.0 ns
================================================================================

The slice testbench now takes every time of its ``reset_core`` STATUS trials
from the run's clock period, and ``reset_apb`` returns to the period that the
run started with after its slow-clock trials, measuring it between two clk
edges; before, both assumed 1.25 ns. The grade's two configurations read the
grade's own design descriptions (``make designs-1ghz``), copies of ECO 1's
with ``clk`` at 1.0 ns, so every bench, gate-level, coverage and mutant run
of ``dir_bank-1ghz`` and ``fisher_dir-1ghz`` runs the core clock at 1.0 ns.
ECO 1's descriptions, and so its bench and power workload, stay at 1.25 ns.
All runs below are on commit 91387e2, on 2026-12-22.

The watchdog's bound is now 125 us at the run's own period: 100,000 cycles at
1.25 ns, as before, and 125,000 cycles at 1.0 ns. In time it is unchanged; in
cycles it is wider at 1.0 ns, because the APB clock stays at 10 ns and a run
of register accesses takes more clk cycles at a shorter period.

Bad copies (``make bench-period-cases``)
----------------------------------------

.. code-block:: text

   release_reset_core_1.25 / _1.0        passes / passes
   release_reset_apb_1.25 / _1.0         passes / passes
   status_fixed_times_1.0                fails: STATUS reads missed the end of the sweep: 16 ready, 0 waiting
   bank3_ready_late_1.25 / _1.0          fails: STATUS 70 at trial 6: bank ready bits differ (both)
   period_fixed_restore_1.0              fails: apb: clk period 1.250 ns after the slow-clock trials, the run's is 1.000 ns
   latency_hangs_1.25 / _1.0             fails: watchdog ... after 100000 cycles / 125000 cycles
   bench-period-cases: every case passed or failed as listed

The fixed-time and fixed-restore copies pass at 1.25 ns, as they must, since
there the old times were right.

Function at every configuration
-------------------------------

``signoff run ... --only function`` at the four 800 MHz configurations, and
the grade's two whole runs with ``--record`` (``make grade-signoff-dir_bank
grade-signoff-fisher_dir GRADE_SIGNOFF_FLAGS=--record``):

.. code-block:: text

   configuration      period  lines / branches     mutants       verdict
   dir_bank           1.25    98.834 / 98.889 %    29 of 30      PARTIAL (function only), 5 passed
   fisher_dir         1.25    99.622 / 99.588 %    30 of 30      PARTIAL (function only), 5 passed
   dir_bank-eco1      1.25    98.834 / 98.889 %    29 of 30      PARTIAL (function only), 5 passed
   fisher_dir-eco1    1.25    99.622 / 99.588 %    30 of 30      PARTIAL (function only), 5 passed
   dir_bank-1ghz      1.0     98.834 / 98.889 %    29 of 30      SIGNOFF PASS, 28 passed, setup +37.1 ps, hold +9.8 ps
   fisher_dir-1ghz    1.0     99.622 / 99.588 %    30 of 30      SIGNOFF PASS, 30 passed, setup +87.8 ps, hold +9.3 ps

Every figure is at least signoff-12's. At 1.0 ns the bench's figures move
where the APB clock's ratio to clk matters: 154 back-to-back APB transfers
(153 at 1.25 ns) and 3,912 egress stall cycles in the fill run (3,846), both
written to ``runs/signoff.csv``. No run failed at 1.0 ns, so no fault of the
design or the bench was found there.

The bank's surviving mutant is the one that signoff-12 listed
(``rtl/bank_update.sv:258``, the recall's owner bit 5 stuck at 1); the
control set at each level has one survivor, as before.
