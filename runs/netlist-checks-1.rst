netlist-checks-1: reset and scan checks of the routed netlists
==============================================================

The project's four-state reset check and scan shift check were run on the
routed netlists judged in bank-signoff-2 and top-signoff-3:

.. code-block:: text

   python3 scripts/xcheck.py dir_bank --netlist build/dir_bank/final.v
   XCHECK PASS dir_bank
   python3 scripts/xcheck.py fisher_dir --netlist <top final.v> --netlist <bank final.v>
   xcheck: 805 cycles checked, 0 unknown control outputs
   XCHECK PASS fisher_dir
   python3 scripts/scan_shift_check.py --top dir_bank ...
   scan: PASS dir_bank, 4 chains, 1002 flops
   python3 scripts/scan_shift_check.py --top fisher_dir ...
   scan: PASS fisher_dir, 24 chains, 10866 flops

Every chain of both levels shifts its patterns with the inversions of the
QN-only scan flops accounted for, and no control output of either level is
unknown after reset. Both checks run with cells of no delay, so they show
function and connectivity, not timing.
