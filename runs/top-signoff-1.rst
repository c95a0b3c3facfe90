top-signoff-1: first sign-off of the top
========================================

The routed top of top-route-1 was judged by the sign-off command, first as a
whole and then, after the power grid over the queue SRAMs and the M9 straps
had been changed, in the groups that the change touches. The top meets timing
in both modes at every corner, and its logic, clocks, crossings, constraints
and bench pass. It fails on the layout: the router's markers at the queue
SRAMs' pins and in the pass-through strips, the shorts and the open nets that
these leave for LVS and extraction, and DRC rules that follow from the same
places and from the bank's own layout.

What was run
------------

The whole run used the layout of 16:41 (809 router markers):

.. code-block:: text

   signoff run signoff/fisher_dir.toml -j 4 --out build/top/signoff-top

No other whole sign-off ran on the machine at the same time. An earlier start
at 16:31 was stopped after ten minutes, because the final DEF and GDS were
rewritten under it. The crossing entries were drafted from a run of ``--only
crossings`` (``build/top/signoff-crossings``).

Results of the whole run
------------------------

.. code-block:: text

   SIGNOFF FAIL fisher_dir (not signed off): 21 passed; failed: mutants, gatesim,
   routing, ir, drc, lvs, parasitics, levels, record; not applicable: frozen,
   antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (``func`` / ``shift``)
     - +120.9 ps / +918.2 ps
   * - Hold slack, FF
     - +10.0 ps
   * - Clock latency and skew at the registers, SS
     - 383.4 ps, 25.2 ps
   * - Port skew
     - 14.9 ps
   * - Clock slew at typical
     - 33.0 ps
   * - Power (SS, workload)
     - 29.0 mW
   * - Static drop, VDD / VSS
     - 5.08% / 4.57%
   * - Router markers (sign-off's own check)
     - 846
   * - DRC markers in judged rules
     - 227
   * - Standard cells placed
     - 31,125

Cause and fix
-------------

IR drop. Each queue SRAM drew its current through the one band strap on M5
that crosses it, 0.12 um wide, which carried some 12 mA into three M6 vias
(``ir/VDD.current.csv``). The queue SRAMs' grid in ``pdn.tcl`` now lays 0.504
um M5 straps every 2.4 um over each SRAM, joins them to the M6 straps, and
adds M7 straps every 2 um over the SRAM, joined to M6 and M8. No strap is
added on M6, which the bus needs to pass the SRAM. Each step was judged by
``--only ir`` on a layout of its own:

.. list-table::
   :header-rows: 1

   * - Grid over the queue SRAMs
     - M9 straps
     - VDD drop
     - Router markers
   * - Band strap alone (whole run)
     - 8 um
     - 5.08%
     - 809
   * - M5 every 2.7 um
     - 8 um
     - 2.62%
     - 673
   * - M5 every 2.7 um, M7 every 4 um
     - 8 um
     - 2.002%
     - 818
   * - M5 every 2.7 um, M7 every 2.7 um
     - 4 x 1.9 um
     - 1.99%
     - 1,733
   * - M5 every 2.7 um, M7 every 3.2 um
     - 4 x 1.9 um
     - 2.20%
     - 929
   * - M5 every 2.4 um, M7 every 4 um
     - 4 x 1.9 um
     - 2.19%
     - 665
   * - M5 every 2.4 um, M7 every 2.7 um
     - 4 x 1.9 um
     - 2.08%
     - 1,813
   * - M5 every 2.4 um, M7 every 2 um (kept)
     - 4 x 1.9 um
     - 1.90%
     - 973

Twice as many feed points on each bump left the drop of the 665-marker layout
at 2.19%, so the drop lies in the grid and not at the bumps.

M9 width. The deck allows M9 no wider than 2 um (``rule/M9.W.5``, 14 markers
on the 8 um straps). Each bump column now has four 1.9 um straps 2.5 um apart,
and ``scripts/power_sources.py`` puts each bump's points on every strap of its
rail under the bump. The committed ``signoff/fisher_dir_power.toml`` was
written again from the new layout.

Every change to the grid moves the router's markers, which vary from 665 to
1,813 over layouts that differ only in the straps over the SRAMs. The layout
with the fewest markers among those that meet the drop was kept.

Groups run again
----------------

The fixed layout of 17:50 (973 router markers) was judged in every group that
the layout or the final netlist touches. The picture
``doc/images/fisher_dir.png`` was drawn from it by ``make image-fisher_dir``,
and the committed scripts were run again from the same netlist into
``build/top/verify`` and gave the same components, nets and markers.

.. code-block:: text

   signoff run signoff/fisher_dir.toml -j 4 --only size,structure,equiv,rtl,\
       crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,\
       parasitics,slack,clocks,electrical,sdc,constrained,exceptions,gatesim,\
       levels --out build/top/signoff-top-2

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run (16:41 layout)
     - Again (17:50 layout)
   * - ir
     - FAIL, 5.08% VDD, 4.57% VSS
     - PASS
   * - slack
     - PASS, +120.9 ps setup, +10.0 ps hold
     - PASS
   * - electrical
     - PASS
     - FAIL, one pin at 331.7 ps against 320 ps
   * - routing
     - FAIL, 846 markers, 1 open net
     - FAIL, 34 of 37 items, 2 open nets
   * - lvs
     - FAIL, 35 shorts, 1 open
     - FAIL, 50 shorts, 2 opens
   * - parasitics
     - FAIL, 1 open net
     - FAIL, 2 open nets
   * - gatesim
     - FAIL, 0 of 22 (the bank's assertion)
     - FAIL, 21 of 22
   * - drc
     - FAIL, 227 markers in 4 judged rules
     - FAIL, 246 markers in 7 judged rules
   * - levels
     - FAIL
     - FAIL

Placement, size, structure, equiv, rtl, crossings, macros, grid, power,
corners, clocks, sdc, constrained and exceptions pass again. Setup slack is
+135.5 ps at SS and hold slack +9.5 ps at FF, the drop 1.90%, and the
command's router check counts 1,031 markers.

The M9 width rule now passes. The DRC markers in judged rules lie where the
router left markers (M4.S.2 with 106, M2.S.6, M5.S.2, M6.S.2, V5 and V6
spacing), except M4.W.3: its 132 markers all lie inside the bank copies, on M4
shapes 0.096 um tall, the height of the bank SRAMs' rails. The bank's own run
samples 36 windows and has not shown them. The gate-level runs no longer stop
on the bank's assertion, which since the RTL of 17:48 starts four cycles after
reset, but the final netlist leaves one of 624 requests unanswered in the test
``recall`` from all four start states, while the synthesized netlist passes it
and the final netlist is proved equal to it. The cause was not found. The
extra buffers in front of the bank clock pins, behind which the bank simulates
as its RTL, are one suspect of a zero-delay race, and were not checked.

The slew miss is on ``rebuffer14267/A``, behind a buffer that setup repair
inserted on global-route wires after the slew repair, which now runs on placed
wires.

Not met after the fix
---------------------

Each item that still fails has a row in the open items (``tb/pending``). The
items that the layout does not touch stand as in the whole run:

- ``mutants``: 93.3% caught, and the open item ``fisher_dir:mutants`` that
  stood in the list then no longer matched a failure.
- ``levels``: no run of the bank's own has judged the bank GDS that the top
  merged. The bank's last whole run (``build/flow/signoff-bank``) judged an
  older GDS and ended FAIL.
- ``record``: ``runs/signoff.csv`` has no row for ``fisher_dir``, because the
  run was made without ``--record``.

Not checked
-----------

- DRC ran on 135 of the die's 672 windows, which the command draws.
- Flat timing across the top and the four banks was not run. The top is timed
  by the bank's views, so paths inside the banks are left out.
- The queue SRAMs' timing views are typical only, and the sensor's views are
  written from its data sheet, so paths that touch them are estimates.
- The drop at the sensor's supply pins was read from the voltage files of the
  whole run (0.11% on VDD, 0.30% on VSS, under its 1%), not by a committed
  script.
