top-signoff-4: the cross judged, IR and routing closed
======================================================

The first cross layout (commit 3fad6e9 with the bank of bank-signoff-3, the
floorplan before the regions were narrowed) went through the whole sign-off
with ``signoff run signoff/fisher_dir.toml --out build/top/signoff-top -j 4``.
It failed on three things of its own and on the pending rows under which
nothing failed any more.

.. code-block:: text

   PASS  ir           drop/VDD 0.9019 % (at most 2), 5.68 mV at u_ingress.u_request_queue.u_macro
                      drop/VSS 1.0271 % (at most 2), 6.47 mV at u_egress.u_egress_queue.u_macro
   PASS  routing      0 violations, 0 shorts, 0 of 35241 signal nets open
   PASS  lvs          0 shorts, 0 of 35243 nets open
   PASS  drc          ran 258 rules on 135 of the die's 672 windows, no judged marker
   FAIL  clocks       slew/func/TT: 89.945 ps (at most 60), u_egress.egr_valid$_SDFF_PP0_/CLK; 189 of 6858 pins over
   OPEN  electrical   port_buffers: 3 ports meet logic with no buffer or pad between: ack_valid, egr_credit, req_valid
   FAIL  record       cell_area_um2, core_area_um2, setup_slack_ns and wire_length_um differ from the band's record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3 (band)
     - top-signoff-4 (cross)
   * - static drop VDD / VSS (limit 2.0%)
     - 3.76% / 3.69%
     - 0.90% / 1.03%
   * - router markers, shorts, opens
     - 973, 140, 2
     - 0, 0, 0
   * - DRC markers in judged rules
     - 246
     - 0
   * - setup at SS / hold at FF (ps)
     - +135.5 / +9.5
     - +106.5 / +10.0
   * - clock slew at TT, worst (limit 60 ps)
     - pass
     - 89.9 ps
   * - power at the workload (mW)
     - 285.8
     - 286.1

The drop fell by three quarters, and the worst points moved from the banks
to the queue SRAMs. The per-layer script (``scripts/ir_layers.py``) stops on
this run: 806 of the solver's VDD cut segments (506 on V7, 300 on V8) lie at
no via site that it reads from the DEF, 0.35% against the 0.1% it allows, so
the drop by layer of the cross is not given here. It now also takes the
bank's M6 straps from the bank's DEF (``--block-def``), since the bank's
abstract gives its supply pins only where the top's M7 straps cross.

Causes and fixes
----------------

The clock slew: every row of the spine and the north gap lay in a region of
its units, and no clock or repair buffer is placed inside a region, so the
leaf buffers of the spine's foot stood at the band's edge, 85 um from their
flops (``clkbuf_leaf_168_clk`` at (130.0, 93.2) for flops at y 7.6). The
regions now cover only the rows that their units need (commit 3e58ed8); in
build/exp6 the same leaf stood at (137.6, 10.8), and
``--only clocks,electrical,slack`` passed all three checks.

The port buffers: setup repair at the clock tree folded the input buffers of
``ack_valid``, ``egr_credit`` and ``req_valid`` into the gates behind them
(``remap15676``). The port buffers are now kept from repair.

The record: the figures in ``runs/signoff.csv`` were the band's, and the run
after these fixes writes the cross's (top-signoff-5).
