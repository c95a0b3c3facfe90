grade-signoff-1: the 1.0 GHz grade signed off level by level
============================================================

The grade of commit e6cafc0 was signed off with ``signoff run``, one whole
run at a time with eight jobs and ``--record`` to enter its figures in
``runs/signoff.csv``: ``signoff/dir_bank_1ghz.toml`` on the routed bank
(``build/1ghz/flow/signoff-bank``), then ``signoff/fisher_dir_1ghz.toml`` on
the routed top (``build/1ghz/top/signoff-top``), which was stopped early.

Earlier runs
------------

Three earlier sign-off runs of the grade failed or were stopped, and each
fault was mended before this one:

- The bank's first run (layout attempt 2) failed ``power`` and ``ir``
  because the workload ran the core clock at the bench's default 1.25 ns:
  both configurations now pass ``+period_ns=1.0`` in ``power.workload``.
  It also failed ``record``, which asks for a first run with ``--record``.
- The top's first run failed ``frozen`` (1,151 pass-through pins and their
  order moved, since the pin placer spread them by the grade's netlist) and
  ``crossings`` (16 paths from ``scan_in`` into the banks, untimed once
  ``scan_in``'s setup was left to shift). It was stopped; the floorplan now
  takes the release's pins, and ``scan_in`` keeps its functional budget.
- A bank run on attempt 2 passed, but the constraints changed after it.

Bank
----

SIGNOFF PASS, 28 checks passed (antenna, rebuilt, levels, goals and faults
not applicable). Setup at SS +37.1 ps, hold at FF +9.8 ps, 80.0 mW.

.. list-table:: Worst setup path at SS, grade (1.0 ns) beside the release (1.25 ns, signoff-8) (ps)
   :header-rows: 1

   * - Part
     - Grade: way 3 to ``stage1_others_forward[3]``
     - Release: way 2 to ``stage1_last_holder[2]``
   * - clock to the way SRAM
     - 111.3
     - 109.6
   * - SRAM read
     - 239.8
     - 239.8
   * - syndrome
     - 273.4 (XOR2, one full-adder sum, three XOR2)
     - 373.5 (two XNOR2, two full-adder sums, XNOR2)
   * - correction and match
     - 97.1 (NAND2, OR2 at fan-out 17, INV at fan-out 13)
     - 157.2 (two AND2, NAND2, AO32, INV)
   * - select and hit logic
     - 175.8 (AND2, two XOR2, AO221)
     - 163.2 (INV, AO32, AO221, INV at fan-out 16)
   * - holder select to the register
     - 186.5 (OR3, INV, AO21, AND4, AND5, AOI21)
     - 247.5 (AO21, AND4, two AND5, AO21)
   * - arrival at the register
     - 1,083.9
     - 1,290.8
   * - capture clock, uncertainty, setup
     - 180.9, -40.0, -19.8
     - 181.0, -40.0, -27.3
   * - slack
     - +37.1
     - +73.0

The grade's stage-1 cone is on LVT and SLVT where the slack asked for it
(8.0% SLVT and 19.1% LVT in the bank after routing, flow's count), and the
syndrome takes 100 ps less than the release's. The SRAMs stay clocked about
70 ps before the stage-1 registers.

.. list-table:: Worst hold path at FF, grade beside the release (ps)
   :header-rows: 1

   * - Part
     - Grade: ``op_set[0]`` to ``input_set[0]``
     - Release: ``res_victim_tag[16]`` to ``input_opcode[1]`` (SI)
   * - launch
     - input at the mean arrival 98.3, 0 ps external
     - clock 96.8, clock to QN 30.5
   * - data
     - port buffer 16.1, hold buffer 20.0
     - wire 0.1
   * - capture clock, uncertainty, reconvergence, hold
     - 110.8, +8.0, 0, +7.6
     - 113.1, +8.0, -11.8, +8.2
   * - slack
     - +9.8
     - +10.0

Around the SRAMs (G3), at SS: the worst path into a way SRAM
(``stage2_entry[24]`` into way 0) has +119.4 ps, and out of one the worst is
the stage-1 path above (+37.1 ps); into the LRU SRAM +343.0 ps and out of it
+119.2 ps. Hold into the way SRAMs at FF is +19.8 ps against their 50 ps
hold requirement, which the views carry. The bank's ports use 193 ps of
their 360 ps on the worst input (``inj_arm``, +167.0 ps) and 190 ps of 310
ps on the worst output (``ready``, +120.4 ps).

Top
---

The top's run on commit e6cafc0 was stopped after 14 minutes, once the
checks that had failed before and the timing checks had passed (lock,
placement, size, structure, grid, design, frozen with 4 of 4 items, equiv,
parasitics, electrical, slack with 36 of 36 items, corners, crossings with 8
of 8 items, lvs), so that the whole ``make signoff`` of release 1.2 could
start in time. Its worst setup path at SS was a west pass-through input
(+85.9 ps) and its worst hold at FF a scan path (+10.4 ps).

Two own scripts then failed on that top, run on its layout and parasitics
with a stand-in report file, since the stopped run wrote none:

- Flat timing stopped on the bank's ``scan_out`` pins, whose every setup
  path ends at a top ``scan_out`` port that the grade's SDC leaves to shift.
  The script now reads the mode's false paths on ports and writes such rows
  as false paths (commit 616226e).
- The target check found a bank input 30.9 ps after the top's register that
  drives it at SS, over the project's 30 ps bound (``u_bank3``,
  ``inj_mask[16]``). The grade bank's port registers spread over 27 ps at
  SS against 18 ps in the release. The top now aims them 10 ps before its
  core registers' mean (commit a711857); with the flow's parasitics the
  largest difference across a bank port is then 19.1 ps at SS and 10.9 ps
  at FF, and the top routes with +89.2 ps.

The top of commit a711857 was signed off in the whole run, signoff-9, whose
record gives its paths.
