top-signoff-5: the top signed off
=================================

The cross with the narrowed regions and the kept port buffers (the flow of
commit 84b5dbd, rebuilt in build/fisher_dir with ``make final-fisher_dir`` on
the bank of bank-signoff-3) went through the whole sign-off with
``signoff run signoff/fisher_dir.toml --record --out build/top/signoff-top -j 4``.
The verdict is SIGNOFF PASS, and the run wrote the top's figures to
``runs/signoff.csv`` in place of the band's.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 646 s
   PASS  slack        36 of 36 items passed, 648 s
   PASS  routing      6 of 6 items passed, 666 s
   PASS  ir           2 of 2 items passed, 1053 s
   PASS  clocks       16 of 16 items passed, 1197 s
   PASS  gatesim      24 of 24 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 2107 s
   PASS  mutants      2 of 2 items passed, 2139 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fisher_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4
     - top-signoff-5
   * - setup at SS / hold at FF (ps)
     - +106.5 / +10.0
     - +96.8 / +10.1
   * - static drop VDD / VSS (limit 2.0%)
     - 0.90% / 1.03%
     - 0.90% / 1.03%
   * - clock slew at TT, worst (limit 60 ps)
     - 89.9 ps, 189 pins over
     - 28.8 ps
   * - port buffers
     - 3 ports without one
     - all
   * - cells placed (no fill, tap or decap)
     - 33,724
     - 31,293
   * - wire length (um)
     - 531,210
     - 491,845
   * - power at the workload (mW)
     - 286.1
     - 286.1
   * - mutants, all / control
     - 93% / 95%
     - 93% / 95%

The worst drop stands at the queue SRAMs (5.69 mV VDD at the request queue,
6.49 mV VSS at the egress queue, of 0.63 V). The clock arrival at the top's
port registers lies within 8.4 ps of its mean at SS. DRC ran its 258 rules on
the windows that the command draws, as in every run.
