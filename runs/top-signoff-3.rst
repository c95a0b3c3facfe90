top-signoff-3: the top judged with the bank's own run
=====================================================

The routed top of top-route-1 (final layout of 18:20) was run through the
whole sign-off at commit 420be3a, with the bank's signed-off run
(bank-signoff-2) named as its macro report, with
``signoff run signoff/fisher_dir.toml -j 4 --record --out build/top/signoff-top-3``.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 748 s
           fail drop/VDD: 3.7605 % (at most 2), 23.7 mV at u_bank0 (66.96, 46.333)
           fail drop/VSS: 3.6873 % (at most 2), 23.2 mV at u_bank3 (211.032, 185.967)
   PASS  gatesim      22 of 22 items passed, 1097 s
   PASS  mutants      2 of 2 items passed, 1834 s
   OPEN  drc          3 of 10 items passed, 1884 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL fisher_dir (not signed off): 23 passed; failed: ir; open: routing, drc, lvs, parasitics, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-3
   * - setup, func, SS (ps)
     - +120.9
     - +135.5
   * - hold, func, FF (ps)
     - +10.0
     - +9.5
   * - static drop, VDD
     - 5.08% (banks at their Liberty power)
     - 3.76% (banks at their own run's 64.2 mW)
   * - router markers
     - 846
     - 1,031
   * - DRC markers in judged rules
     - 227
     - 246
   * - gate-level runs passed
     - failed
     - 22 of 22
   * - levels
     - failed
     - pass

The gate-level runs now pass, after the testbench's fix for a Retry that fits
two orders, and levels passes with the bank's own run. The drop moved: straps
over the queue SRAMs cured the 5.08% there, and with each bank drawing its own
run's power the worst drop is now at the banks, 3.76%, because the top's M7
straps over the banks and its bump grid carry four banks of mostly SRAM power.
Routing, DRC, LVS and extraction stay open on the router's markers at the
queue SRAMs' pins in the 48.1 um band, and one pin's slew (331.7 ps against
320 ps). Each is listed in the pending list with its figure. The IR row was
added after this run started, so this run reports ir as failed, not open.
