bank-signoff-2: the bank signed off
===================================

The routed bank of bank-signoff-1 (run 4's layout, unchanged) was run through
the whole sign-off again at commit 7ef6002, with
``signoff run signoff/dir_bank.toml -j 4 --record --out build/flow/signoff-bank``.
Between the two runs only testbench and simulation-only RTL changed: the
gate-level runs had stopped on SRAM and issue-rule assertions that fired
before reset had acted, and on a testbench that waited for a message no
slice sends. The mutant score rose with the stronger tests. The verdict is
SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 165 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  gatesim      22 of 22 items passed, 445 s
   PASS  drc          3 of 3 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 546 s
   SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-1, run 4
     - bank-signoff-2
   * - setup, func, SS (ps)
     - +79.6
     - +79.6
   * - hold, func, FF (ps)
     - +12.1
     - +12.1
   * - IR drop (limit 0.5%)
     - 0.409%
     - 0.409%
   * - port skew, SS (ps)
     - 28.5
     - 28.5
   * - gate-level runs passed
     - 0 of 22
     - 22 of 22
   * - mutants caught, all and control
     - 83.3%, 95%
     - 93.3%, 95%
   * - lines and branches covered
     - 98.8%, 98.3%
     - 98.8%, 98.3%

Not checked by this run: flat timing with the top, the bank's six- and
seven-way builds (no layout), and the SRAMs beyond their typical views.
