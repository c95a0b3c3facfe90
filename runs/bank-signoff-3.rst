bank-signoff-3: the 122.04 um bank signed off
=============================================

The bank was laid out again for the cross floorplan and run through the
whole sign-off at commit 1237ebb (its flow files; the run itself was started
from the working tree of that commit) with
``signoff run signoff/dir_bank.toml --record --out build/flow/signoff-bank -j 4``.
Against bank-signoff-2 it is 122.040 um wide instead of 133.944 um, its pins
start 14 um from the pin corner, the SRAM grid's M5 straps stand at 5.136 um
from 0.348 um (run bank-drc-1), its port registers have a clock branch of
their own, and its feed points follow the top's new M7 straps over the
banks, VDD and VSS in turn every 0.96 um. The verdict is SIGNOFF PASS, and the
run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 205 s
   PASS  clocks       10 of 10 items passed, 243 s
   PASS  ir           2 of 2 items passed, 333 s
   PASS  gatesim      24 of 24 items passed, 383 s
   PASS  drc          3 of 3 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 451 s
   SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-2
     - bank-signoff-3
   * - die (um)
     - 133.944 x 91.8
     - 122.040 x 91.8
   * - setup, func, SS (ps)
     - +79.6
     - +73.0
   * - hold, func, FF (ps)
     - +12.1
     - +10.0
   * - IR drop (limit 0.5%)
     - 0.409%
     - 0.380%
   * - port registers' largest distance from their mean clock arrival, SS (ps)
     - 28.5
     - 13.2
   * - power (mW)
     - 64.2
     - 64.2
   * - cells synthesized / placed
     - 6,803 / 9,164
     - 6,803 / 9,071
   * - mutants, all / control
     - 93% / 95%
     - 93% / 95%

The port-register branch was tried first in a build of its own (build/exp5):
the 180 registers behind the ports, which spread from 171 to 204 ps at SS on
leaves shared with the rest of the bank (one leaf 30 ps later than the
others), then spread from 155 to 174 ps. A tighter skew bound on the whole
tree (10 ps instead of 25) left them at 180 to 211 ps, and was not kept.

DRC sampled 36 of the bank's windows, as the command does. The SRAMs are
drawn as their LEF pins in this run, so the SRAM grid's vias are judged as
the top judges them only in the top's own run (see bank-drc-1).
