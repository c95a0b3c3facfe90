grade-1ghz-layout-1: both levels of the 1.0 GHz grade to routing
=================================================================

Both levels were synthesized from the ECO 1 copy of the sources against the
grade's constraints (``constraints/1ghz``, core clock 1.0 ns) and taken
through the layout flow with ``make grade-final-dir_bank``,
``make grade-views-dir_bank`` and ``make grade-final-fisher_dir``, with scan
flops, clock gates, the 5% OCV derate and the 40 ps setup uncertainty in from
the start. Slacks are the flow's own, at SS for setup and at FF for hold
after the clock tree.

Attempts
--------

Attempt 1 ran the release's layout settings unchanged at 1.0 ns, to see where
the 250 ps would have to come from. Synthesis alone already closed most of
the gap: at 1.0 ns it maps the syndrome as balanced XOR trees and uses LVT
and SLVT where the cone needs them, and its estimate before layout missed by
39.2 ps on the bank (7,107 cells). The bank met 1.0 ns at every stage, but by
only 14.1 ps after routing, because setup repair stops at zero slack.

Attempt 2 added a setup repair margin of 30 ps in the bank and 20 ps at the
top (``set setup_margin`` in each level's ``settings_1ghz.tcl``). The
bank then routed with +41.5 ps.

The top runs of attempts 1 and 2 read the release's bank views instead of the
grade's: the release's make exports ``BANK_VIEWS``, and the grade's make
took it over. The edge analysis below found it, the grade's make now names
its bank views, and attempt 2 was repeated at the top with the grade's views.
Run 2b synthesized the top at high effort, which was being tried at the time
(the bank's netlist came out the same at high effort); 2c is the top as the
committed settings build it, at the default effort. High effort gave the top
263 fewer cells but 8.5 ps less slack after routing. The top figures of
attempts 1 and 2 are shown for the record only.

.. list-table:: Worst setup and hold slack by stage (ps)
   :header-rows: 1

   * - Level, attempt
     - Placed (ideal clocks)
     - Clock tree
     - Routed
     - Routed hold (FF)
     - Cells LVT / RVT / SLVT after routing
   * - bank, 1
     - +78.9
     - +23.4
     - +14.1
     - +10.0
     - 15.9% / 78.6% / 5.5%
   * - bank, 2
     - +96.1
     - +53.2
     - +41.5
     - +11.0
     - 16.2% / 76.7% / 7.1%
   * - top, 1 (release bank views)
     - +108.7
     - +62.2
     - +24.7
     - +8.7
     - 11.1% / 81.8% / 7.2%
   * - top, 2 (release bank views)
     - +112.9
     - +70.4
     - +61.8
     - +8.3
     - 11.3% / 82.2% / 6.5%
   * - top, 2b (high effort)
     - +61.2
     - +48.3
     - +45.0
     - +7.6
     - 11.9% / 79.6% / 8.5%
   * - top, 2c
     - +112.4
     - +51.4
     - +53.5
     - +8.0
     - 11.0% / 81.2% / 7.9%

Placement was within 5% of the period in every attempt, so each went on to
routing. Global routing of the bank ended with 62 tracks of overflow on 62
edges and the top's with 3 in 2c (the release's: 54 and 19), and the router
left no marker at either level.

Worst paths
-----------

The bank's worst path is stage 1 in every attempt: a way SRAM's read through
the syndrome, correction and match to the holder select. Attempt 1, routed
(``build/1ghz/dir_bank/final_setup.rpt``):

.. list-table:: Bank, attempt 1, way 2 to ``stage1_others_forward[2]`` (ps)
   :header-rows: 1

   * - Part
     - Delay
     - Arrival
   * - clock to the way SRAM
     - 113.0
     - 113.0
   * - SRAM read (``rd_out[53]``)
     - 239.8
     - 352.8
   * - syndrome, four XOR levels after an INV and an AO32
     - 260.6
     - 613.4
   * - correction and match (AND2, AND2 at fan-out 16, AND4, two XOR2)
     - 232.2
     - 845.6
   * - holder select (AO221 at fan-out 16)
     - 56.1
     - 901.7
   * - OA21, INV, two AO32, AND4, AOI21 to the register
     - 194.0
     - 1,095.7
   * - required (clock 182.6, uncertainty 40, setup 32.8)
     -
     - 1,109.8

The release's plan counted 373 ps for the syndrome through chained full-adder
sums and 282 ps for the holder select at 1.25 ns; synthesis at 1.0 ns brings
them to 261 and 56 ps, on RVT and LVT cells. The SRAMs are clocked 70 ps
before the stage-1 registers (113.0 against 182.6 ps), as in the release.

At the top, the worst paths of 2c are the east pass-through inputs
(``pt_e2w_in[6]`` to ``u_pass_e2w.entry_stage[6]``, +53.5 ps), which carry
hold buffers for the 0 ps minimum input delay at FF (in 2b the west inputs,
+45.0 ps). Hold is closest on ``u_txn_table.unblock_line[37]`` to
``u_steering.op_line[37]`` (+8.0 ps).

West and east edges
-------------------

The plan counted 110 ps between the release's east and west edges. Timing
every ``pt_*`` bit of the release's routed top in OpenSTA (SS for setup, FF
for hold) shows where it comes from:

- The exit paths (``pt_w2e_out`` at the east pins) lose to long wires, not
  distant flops. The worst east exit flop is 8.6 um from its pin, but its RVT
  inverter stands 31 um away along the strip; that inverter and the buffer
  after it take 166 ps against 81 ps on the west, 85 of the 106 ps between
  the edges. Exit slack follows the routed wire per bit (52.8 um east against
  29.9 um west).
- The entry paths (``pt_e2w_in``) carry one hold buffer more per bit on the
  east (5.0 against 3.6) for the same hold need at FF (about -30 ps without
  buffers on both edges), so the east inputs end with 17 ps more hold than
  they need and give up about 43 ps of setup.
- The clock is not the cause: the edge flops arrive within -4.1 to +7.5 ps of
  the mean at SS on both edges, inside the 30 ps bound.
- The imbalance starts at placement: the mirrored strips of edge cells ended
  81% full on the east and 68% on the west, with longer scan links on the
  east.

The pass-through ports of the grade, bit by bit at SS and FF, are in its
sign-off record (runs/grade-signoff-1.rst).
