signoff-2: release 1.0.1 from an empty build folder
===================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on commit 8b2d643, in a fresh
checkout of that commit whose ``build/`` was an empty folder, at four
threads, in 55 min 13 s and 6.1 GB. It rebuilt both levels from the RTL to
GDS, ran the sign-off command on each against the release bars, then flat
timing, the target check, both floorplan checks, the four-state and scan
checks of both routed netlists, the hand-off views and the integration
tables. Every step passed, and both levels give SIGNOFF PASS as a release
run, with their records compared.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run func SS    worst setup 87.0 ps, worst hold 30.3 ps
   run func FF    worst setup 362.9 ps, worst hold 9.7 ps
   run shift SS   worst setup 849.0 ps, worst hold 30.3 ps
   run shift FF   worst setup 1055.8 ps, worst hold 9.7 ps
   PASS port register clocks func SS: largest +26.0 ps at u_bank0 in inj_mask[18], at most 30 ps
   PASS sensor drop VDD: 0.16% (1.0 mV of 0.63 V at SS), at most 1.0%
   12 passed, 0 failed                        (target check)
   16 passed, 0 failed                        (dir_bank floorplan check)
   40 passed, 0 failed                        (fisher_dir floorplan check)
   XCHECK PASS dir_bank / XCHECK PASS fisher_dir
   SCAN PASS dir_bank, 4 chains / SCAN PASS fisher_dir, 24 chains, 10866 flops
   handoff_check: 41 files, 41 passed, 0 failed
   signoff: every step passed

The bank's final DEF is byte for byte that of signoff-1 (the bank is
unchanged), and the top's is that of top-signoff-6. The release bars ran
every check; ``faults`` has no entry in either configuration, ``rebuilt``
names no committed view, ``frozen`` has no start database, and the bank's
``levels`` and ``goals`` have nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (release 1.0)
     - signoff-2 (release 1.0.1)
   * - bank setup at SS / hold at FF (ps)
     - +73.0 / +10.0
     - +73.0 / +10.0
   * - top setup at SS / hold at FF (ps)
     - +96.8 / +10.1
     - +100.9 / +9.6
   * - flat setup at SS / hold at FF (ps), every bank port in all four copies
     - +87.4 / +10.0
     - +87.0 / +9.7
   * - clock arrival across a bank port, largest (own bound 30 ps)
     - 20.5 ps
     - 26.0 ps
   * - floorplan check of the top, spine stretch without cells
     - 13.608 um, failed
     - 10.314 um, passed
   * - lines / branches / mutants (all, control), bank
     - 98.8% / 98.3% / 28 of 30, 19 of 20
     - 98.8% / 98.3% / 28 of 30, 19 of 20
   * - lines / branches / mutants (all, control), top
     - 99.6% / 99.4% / 28 of 30, 19 of 20
     - 99.6% / 99.4% / 28 of 30, 19 of 20

The clock arrival across a bank port moved from 20.5 to 26.0 ps because the
top's tree was built again on the new placement; the bound is the
project's own (30 ps).

Worst paths of the bank
-----------------------

Setup at SS, +73.0 ps, from the read data of a way SRAM through the syndrome
and correction to the stage-1 holder flag, within the bank's first
two-cycle stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
     - Arrival (ps)
   * - clock to the SRAM (``clkbuf_sram_2``)
     - 1 buffer
     - 110
     - 110
   * - ``g_way[2].u_way_ram.u_macro`` clock to ``rd_out[38]``
     - typical-only SRAM view
     - 240
     - 349
   * - syndrome bit
     - XNOR2, XNOR2, FAx1 sum, FAx1 sum, XNOR2
     - 373
     - 723
   * - correction and match
     - AND2, AND2, NAND2, AO32, INV, AO32, AO221
     - 286
     - 1,009
   * - holder select, fanout 16
     - INVx4, AO21, AND4, AND5, AND5, AO21
     - 282
     - 1,291
   * - required: capture clock 1,431, uncertainty -40, setup -27
     -
     -
     - 1,364

Hold at FF, +10.0 ps, is a scan path in functional mode: ``QN`` of
``res_victim_tag[16]`` straight into the scan input of ``input_opcode[1]``
(31 ps of clock to output), with the capture flop's leaf 16 ps later than
the launch's and 12 ps of reconvergence credit.

What to try next: the syndrome is summed with two full-adder sum outputs
(80 to 93 ps each) where a balanced XOR tree takes about half, and the bank
holds 0.4% SLVT cells against the 25% allowed, so the stage-1 cone
(``bank_ecc_decode`` into ``bank_match`` and the holder select) mapped as
XOR trees with SLVT allowed in its repair is the first step; both change
the netlist and would come as an ECO. Hold on the scan paths would gain from
stitching each chain within one clock leaf.

Worst paths of the top
----------------------

Setup at SS, +100.9 ps, is ``scan_en`` into the scan-enable pin of
``u_regs.u_apb_slave.command_wdata[11]``, a ``pclk`` register, under the
1.25 ns bound between ``clk`` and ``pclk``. The input delay of 500 ps counts
from the mean clock arrival (384 ps), and seven buffers of the ``scan_en``
tree take 206 ps, so the data arrives at 1,090 ps against 1,191 ps (the
bound less a setup time of 59 ps).

The worst path between registers of the core clock, +179.5 ps, runs from
``u_ingress.input_request[13]`` at the spine's foot to
``u_ingress.u_request_control.read_pointer[6]``: clock to output 94 ps, then
20 stages of the queue's empty and bypass decision and the pointer update
(895 ps, two rebuffers on the way up the spine), arriving at 1,377 ps against
1,556 ps. The egress stage to the transaction table path of release 1.0
(+163 ps in a clean rebuild) is no longer the worst; the new placement moved
the ingress registers to the spine's foot, about 40 um from the pointer.

Hold at FF, +9.6 ps, is again a scan path: ``QN`` of
``u_txn_table.g_entry[23].stored[42]`` into the scan input of
``u_txn_table.g_entry[8].stored[15]``, with clocks from two leaves 30 ps
apart and 16 ps of reconvergence credit (top-floorplan-3).

What to try next: the ``scan_en`` bound is met through a buffer tree that
repair grew for slew; a tree built for it from the spine's foot, with the
APB block's flops on a branch of their own, would take about half of its
206 ps. For the core path, the pointer's decision could start from the
ingress register's valid alone (a change of RTL), or the ingress control
could stand nearer the foot.

Not run or estimated
--------------------

The SRAM and queue paths rest on the kit's typical-only views and the
sensor's TT and FF views are scaled from its SS figures, so those slacks,
the power and the IR drop are estimates. DRC ran on the windows that the
command draws (36 of 130 at the bank, 135 of 672 at the top), and the merged
GDS has no SRAM layout. The four-state and scan checks run with zero-delay
cells.
