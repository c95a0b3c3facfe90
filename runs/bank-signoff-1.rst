bank-signoff-1: sign-off of the routed bank
===========================================

The routed bank of bank-route-1 was run through the whole sign-off with
``signoff run signoff/dir_bank.toml --out build/flow/signoff-bank -j 4``.
The bank's own drop failed its 0.5% limit, so the grid was widened and the
bank routed again. The last run, with ``--record``, passed every layout,
timing, electrical, power and IR check. It failed only ``gatesim`` and
``mutants``, which do not depend on the layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed checks
   * - 1
     - RTL before commit 413e0f0, first grid
     - FAIL
     - bench, coverage, mutants, gatesim, power, ir (the testbench did not
       build, because the bank's design description lacked the sensor
       model package), record
   * - 2
     - RTL of commit 413e0f0, first grid
     - FAIL
     - coverage, mutants, gatesim, ir, record (bench open on a random run
       of the top's testbench)
   * - 3
     - RTL of commit 413e0f0, widened grid
     - FAIL
     - mutants, gatesim
   * - 4
     - RTL of commit 413e0f0, widened grid with the M6 straps moved up
       0.9 um
     - FAIL
     - mutants, gatesim

Between runs 1 and 2 the RTL changed, and the bank's design description
gained the sensor model package from its owner. Runs 2, 3 and 4 differ only
in the grid. Runs 3 and 4 were made with ``--record``, and run 4's figures
stand in ``runs/signoff.csv``.

IR drop
-------

Run 2 failed the bank's drop limit at the ways:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 476 s
           fail drop/VDD: 0.73508 % (at most 0.5), 4.63 mV at g_way[0].u_way_ram.u_macro (9.44, 23.328)
           fail drop/VSS: 0.71095 % (at most 0.5), 4.48 mV at g_way[2].u_way_ram.u_macro (59.066, 22.944)

The nine SRAMs draw 63.6 of the bank's 64.2 mW, and the bank is fed only
where the top's M7 straps cross its M6 straps, every 10 um for each rail
(``signoff/dir_bank.power.toml``, written by
``scripts/bank_power_sources.py``). The current file of the run showed
about 0.9 mA in each M6 segment next to a feed point, and the worst pins were
those of the ways. Each change below was built in a folder of its own and
judged with ``--only power,ir``.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Overflow edges
     - WNS (ps)
     - Hold (ps)
   * - M5 0.12 um, M6 0.288 um (run 2)
     - 0.735%
     - 0.711%
     - 20
     - +95.7
     - +11.3
   * - M6 0.544 um
     - 0.598%
     - 0.618%
     - 41
     - +74.0
     - +7.9
   * - M5 0.312 um everywhere, M6 0.544 um
     - 0.45%
     - 0.43%
     - 64
     - +28.0
     - +9.8
   * - M5 0.312 um over the SRAMs, M6 0.544 um
     - 0.46%
     - 0.44%
     - 81
     - +62.4
     - +8.3
   * - M5 0.504 um over the SRAMs, M6 0.544 um (run 3)
     - 0.42%
     - 0.40%
     - 261
     - +48.2
     - +10.4
   * - As run 3, M6 straps 0.9 um higher (run 4, kept)
     - 0.41%
     - 0.39%
     - 256
     - +74.7
     - +11.4

Overflow is that of the first global route. Slacks are the flow's extracted
figures of ``final.tcl`` (setup at SS, hold at FF). Widening M6 to the
widest width of the layer took a fifth off the drop, so most of it lay in
the M5 straps over the SRAMs and their cuts down to the M4 pins. Wide M5
straps everywhere took the channels' M5 tracks and cost setup, so the wide
straps now stand only over the SRAMs, in the SRAM grid of
``flow/dir_bank/pdn.tcl``. The 0.504 um straps were kept for their margin
on the limit, although they raised the global-route overflow (185 edges on
M2 and 88 on M4 in run 3). Every overflowing edge had free tracks, and
detailed routing ended with no violation.

In run 3 the SRAM grids left the core's M5 straps above the top row of ways
too short to reach a VSS strap, and the grid tool added M6 VSS segments
along the north edge (y = 89.872 um) to join those rails. Moving the M6
straps up by 0.9 um puts a strap of each net above the ways, and the added
segments went away in run 4.

Results
-------

Figures of run 4, from ``build/flow/signoff-bank/report.json``, against
run 2 with the first grid:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - Setup slack, func, SS
     - +109.3 ps
     - +79.6 ps
   * - Hold slack, func, FF
     - +12.1 ps
     - +12.1 ps
   * - IR drop
     - 0.735%
     - 0.409% (2.58 mV)
   * - Clock latency and skew, SS
     - not kept
     - 216.5 ps, 36.7 ps
   * - Port skew, SS (limit 62.5 ps)
     - not kept
     - 28.5 ps
   * - Clock slew, TT
     - not kept
     - 29.5 ps
   * - Power, SS
     - not kept
     - 64.20 mW (63.56 mW in the SRAMs)
   * - Utilization
     - not kept
     - 61.7%
   * - Signal wire length
     - 109,568 um
     - 120,964 um
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - Placed cells
     - 8,326
     - 9,164

The worst port register in run 4 is ``inject_mask[12]``, 28.5 ps after the
mean arrival at SS, against 4.7 ps in run 3. No setup or hold violation was
left after routing, so the routed database needed no ECO.

After run 4 the GDS merge was made to write no date into the file, so that
the same layout gives the same file. The DEF and database are those of run
4, and ``drc`` and ``lvs`` were run again on the new GDS with
``--only drc,lvs --out build/flow/signoff-bank-decks``.

What failed or was not checked
------------------------------

``gatesim`` failed all 22 items. Every run that starts from all ones stops
at 2,000 ns on the assertion of the egress queue wrapper in the top's RTL
(``u_egress.u_egress_queue``, a read and a write of address 127 on one
edge). The 33 runs of the final netlist from three random start states
passed. ``mutants`` caught 83.3% (25 of 30, at least 85%), with survivors in
the bank's RTL. Both are for the RTL and the testbench. The sign-off command
accepts one list of open items, and the project's is ``tb/pending``. These
rows belong in it:

.. code-block:: text

   dir_bank:gatesim          0 of 22 items: every run of the bank's synthesized and final netlists in the top's testbench that starts from all ones stops at 2,000 ns on the egress queue wrapper's assertion in the top's RTL (u_egress.u_egress_queue, read and write of address 127 on one edge); the 33 runs of the final netlist from three random start states pass, and the assertion lies outside the bank
   dir_bank:mutants:all      83.3% of mutants caught (25 of 30, at least 85%); the survivors sit in the bank's RTL (bank_lru_ecc_decode.sv:23, bank_ecc_decode.sv:26, bank_update.sv:258, dir_bank.sv:298 and :447) and need stronger testbench cases, which the layout does not bear on

The DRC deck ran on 36 of the die's 140 windows, and 23,417 markers in
rules that stock blocks break too were not judged. LVS traced metal and
vias to the cells' pins without extracting devices, and took the SRAMs as
black boxes at their LEF pins. The SRAM views are typical only, so their
paths, power and drop are estimates. The feed points are those of the
south-west copy, which stands unmirrored. The mirrored copies meet the
top's straps at other offsets in the bank's own coordinates, and were not
run. The top has not yet been built with these views, and flat timing
across both levels was not run here.
