grade-signoff-2: the 1.0 GHz grade's top signed off, failing one gate-level run
===============================================================================

``signoff run signoff/fisher_dir_1ghz.toml --record -j 14`` ran on the top
of commit a711857 (``build/1ghz/top/signoff-top``, final DEF
``2bd2f71e...``), with the grade bank of grade-signoff-1, from 22:58 to 23:18.
The grade's own checks then ran on its output as ``make signoff-1ghz`` runs
them after the two sign-off runs.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
           fail final/test=recall: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors, after:
           ERROR [1270] bank 3 set 33: 360 possible states, more than the model keeps
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed   (30 of 30, control 19 of 20)
   PASS  ir           drop VDD 1.13%, VSS 1.28% (at most 1.9)
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fisher_dir-1ghz (not signed off): 29 passed; failed: gatesim
   run func SS / FF     worst setup 52.3 / 195.3 ps, worst hold 29.1 / 9.3 ps   (flat, both levels)
   12 passed, 0 failed                 (targets: SLVT 8.5% top, 8.0% bank; sensor drop 0.16% / 0.05%;
                                        port register clocks largest +20.0 ps at SS, +14.6 ps at FF)
   check_bumps: 5 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)        (placed grade bank against the ECO 1 RTL)
   16 passed, 0 failed / 40 passed, 0 failed        (floorplan checks, bank and top)
   XCHECK PASS, SCAN PASS, both levels' routed netlists
   handoff_check: 34 files, 34 passed, 0 failed     (build/handoff/1ghz)
   view_corners: PASS (bank, top, sensor)

The integration tables of the grade failed at first on the flat timing's
new false-path rows and passed once the script took them (commit e01fc47).

The failing run
---------------

The slice testbench's recall run fails on the routed top's netlist from all
four starts, while it passes on the grade's synthesized top, on the RTL and
on the release's routed top as the sign-off command runs them. The command
proves the routed top equal to the synthesized one (``equiv``, a full proof
with ``scan_en`` at 0), so the two netlists were looked at side by side with
the testbench's ``+verbose`` trace: the first difference is in the
stimulus, not in the slice. From the first request on, the two runs draw
other random lines (``00000961088`` against ``00000961082`` for core 0's
first GetS to set 33), because the lines that a run draws depend on the
simulation build as well as on ``+seed``.

The reference model keeps up to 256 possible states of a set while it
cannot tell which of several allowed choices the slice made, and the
recall run's phase that misses full sets at full rate can exceed that on
some line choices. Runs of the same builds with other values of ``+seed``
show it on every design:

.. list-table:: test=recall, the model's state limit, by build and seed (1 to 20 for the RTL, 1 to 16 for the netlists)
   :header-rows: 1

   * - Build
     - Seeds over the limit
   * - release 1.0.1, RTL (signoff-9's bench build)
     - 10 (bank 0 set 33, 320 states), 19 (bank 3 set 33, 500)
   * - grade, RTL (grade-signoff-2's bench build)
     - 10, 19, as the release
   * - grade, synthesized top at gate level
     - 2 (bank 2 set 33, 360)
   * - grade, routed top at gate level
     - the default, 1, 7, 11, 13, 16

So the failure is the testbench's, and the routed grade top draws one of
the stimuli that exceed its limit. The limit and the phase are in the
testbench (``tb/ref_model_pkg.sv``, ``max_hypotheses``), which stays locked
while the grade is built, and changing the layout until the draw passes
would only hide it. The item stands in ``tb/pending``; the fix is a larger limit, or a
recall phase that keeps the model's choices within it, in the testbench.

Worst paths
-----------

.. list-table:: Worst setup path at SS of the top, grade beside the release (ps)
   :header-rows: 1

   * - Part
     - Grade: ``pt_w2e_in[125]`` to ``u_pass_w2e.entry_stage[125]``
     - Release (signoff-9): ``scan_en`` to ``u_regs.u_apb_slave.command_wdata[11]``
   * - start
     - input at the mean arrival 356.4, external 650.0
     - input at the mean arrival 384.2, external 500.0
   * - data
     - port buffer (SLVT) 24.4 after 5.7 of wire, three hold buffers 126.7
     - seven SLVT and LVT buffers of the ``scan_en`` tree 200.3
   * - arrival
     - 1,163.4
     - 1,090.4
   * - required
     - capture clock 308.6 after the edge, uncertainty -40.0, setup -17.4:
       1,251.2
     - the ``clk`` to ``pclk`` bound 1,250.0, setup -58.7: 1,191.3
   * - slack
     - +87.8
     - +100.9

The release's worst path is the one that finding G1 names: at a 1,000 ps
bound it would miss by 149 ps. In the grade ``scan_en`` is held at 0 in the
functional mode, so that path is gone. The grade's worst path is a west
pass-through input, whose three hold buffers are there for the 0 ps
minimum input delay at FF, and whose capture clock arrives 48 ps before the
mean arrival once the 5% derate is applied to both (about 14 ps without it).

.. list-table:: Worst hold path at FF of the top, grade beside the release (ps)
   :header-rows: 1

   * - Part
     - Grade: ``u_pass_e2w.data_out[113]`` to ``u_pass_w2e.entry_stage[220]`` (SI)
     - Release: ``u_txn_table.g_entry[23].stored[42]`` to ``g_entry[8].stored[15]`` (SI)
   * - launch clock, clock to QN
     - 180.6, 30.5
     - 198.8, 39.1
   * - capture clock, uncertainty, reconvergence, hold
     - 206.5, +8.0, -21.0, +8.4
     - 229.1, +8.0, -15.7, +6.8
   * - slack
     - +9.3
     - +9.6

Both are scan paths between leaves of the tree, held by the flow's 10 ps hold
margin.

Pass-through ports (G2), the worst bit of each group, from the timing of
each run's netlist and extracted parasitics as the sign-off reads them;
every bit of every group is in the flat timing's interface and port
reports:

.. list-table:: Pass-through slack, grade (310 ps on the slice's side) beside the release (560 ps) (ps)
   :header-rows: 1

   * - Group
     - Edge
     - Grade setup at SS
     - Grade hold at FF
     - Release setup at SS
     - Release hold at FF
   * - ``pt_w2e_in``
     - west, in
     - +87.8
     - +15.3
     - +305.1
     - +14.9
   * - ``pt_e2w_out``
     - west, out
     - +136.4
     - +47.6
     - +301.0
     - +58.1
   * - ``pt_e2w_in``
     - east, in
     - +90.2
     - +13.3
     - +243.9
     - +20.5
   * - ``pt_w2e_out``
     - east, out
     - +126.5
     - +50.0
     - +201.1
     - +68.1

The release's east edge used 100 ps more of its budget than the west on the
exit paths and 61 ps more on the entries (the cause is in
``runs/grade-1ghz-layout-1.rst``). The grade's east exit uses 10 ps more
than its west exit, and its entries are within 3 ps of each other; its exit
flops are LVT (RVT in the release), and no edge flop was given a clock
offset.

What would be tried next
------------------------

- The recall run: raise the reference model's limit of 256 possible states
  of a set, or bound the phase that misses full sets at full rate, in the
  testbench, and run it over many seeds on the RTL and both netlists.
- The pass-through entries spend 127 ps of their 310 ps on hold buffers for
  the 0 ps minimum input delay. Entry flops clocked later, within the
  project's 30 ps bound from the mean, would need fewer of them, with the
  setup and hold windows checked together at SS and FF.
- In the bank, stage 1 keeps 37 ps, and its syndrome's one full-adder sum
  (72.5 ps) is the first cell to map again as XOR gates.
