bank-route-1: routing the bank to GDS
=====================================

The bank was taken from its clock tree through global routing, repair on
global-route wires, fill, detailed routing, extraction and the GDS merge
with ``make handoff-dir_bank``. The run used the RTL of commit 413e0f0
(2026-12-20 15:29) and the bank width of 133.944 um that the top's outline
gives it. Routing closed with no violation, and the extracted timing meets
setup at SS and hold at FF.

Results
-------

Slacks are in ps, setup at SS and hold at FF. The global-route rows use the
router's wire estimates, and the last row the extracted parasitics of
``flow/dir_bank/final.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Clock tree
     - +89.9
     - 0
     - +10.4
     - not routed
     - not routed
     - 7,203
   * - Global route
     - +52.8
     - 0
     - -0.3
     - 20 edges (13 on M6)
     - not routed
     - 7,203
   * - Global route after repair
     - +53.2
     - 0
     - +11.7
     - 12 edges
     - not routed
     - 7,211
   * - Detailed route, extracted
     - +95.7
     - 0
     - +11.3
     - none
     - 0
     - 7,211

The router reported free tracks left on every overflowing edge, so
detailed routing went ahead. It started from 712
violations and ended with none after six iterations, in under five seconds
on 4 threads. Repair on global-route wires added 44 hold buffers and
resized no cell for setup. The rows hold 17,644 fill and decap cells.

The worst setup path at SS after extraction, from
``build/dir_bank/final_setup.rpt``, is the write of way 0 from the update
register (``stage2_entry[52]`` to ``g_way[0].u_way_ram.u_macro``, +95.7 ps).
The correction and match of each way follow at +98.6 to +106.9 ps. The
worst hold paths at FF are the port inputs into their first register
(``inj_mask[3]`` to ``inject_mask[3]``, +11.3 ps).

Layer adjustments
-----------------

Global routing was first tried with several sets of adjustments on the
clock-tree database of the 123.864 um bank (before it was widened). Each
set routed in about a second. The overflow gathered at the edges of the
ways where their M4 pins leave (x = 31.4 um and 66.7 um), and on M6, which
gives a third of its tracks to the supply straps. Slack is before repair.

.. list-table::
   :header-rows: 1

   * - M2, M3, M4, M5, M6
     - Overflow edges
     - Fullest area
     - Area over 100%
     - WNS
     - Hold
   * - 0.25 on all
     - 30 (27 on M6)
     - 107%
     - 0.5%
     - not timed
     - not timed
   * - 0.3, 0.2, 0.1, 0.1, 0.1
     - 0
     - 118%
     - 7.0%
     - +53.9
     - +4.0
   * - 0.4, 0.2, 0.1, 0.1, 0.1
     - 2
     - 118%
     - 7.5%
     - +51.9
     - +3.2
   * - 0.5, 0.3, 0.3, 0.25, 0.25
     - 185
     - 106%
     - 0.3%
     - +65.5
     - -1.1
   * - 0.5, 0.25, 0.25, 0.15, 0.2
     - 23
     - 111%
     - 2.7%
     - +41.1
     - +1.7
   * - 0.4, 0.3, 0.2, 0.2, 0.15
     - 19
     - 105%
     - 1.1%
     - +56.3
     - -2.4

"Fullest area" is the router's estimate of how much of what detailed
routing can fill the tightest 2 um square asks for. The lowest adjustments
cleared the overflow only by packing the wires over the ways, where 7% of
the die then stood above what detailed routing can fill. The last set
(``route_adjustments`` in ``flow/dir_bank/settings.tcl``) gave the least
crowded die with an overflow of free tracks only, and was kept.

Failed attempts
---------------

The first run stopped at fill, because the fill list named RVT cells only
and no fill was found for the LVT implant: each flavour has its own implant
layer. The fill now comes in all three flavours. The next run
routed clean, but the two narrow fill cells alone gave about 120,000
instances and a netlist six times larger than that of the clock tree. Decaps of five sizes now go first,
which leaves 17,644 fill cells.

Antennas and what was not checked
---------------------------------

The kit's technology LEF has no antenna rules, so ``check_antennas`` finds
nothing and no repair was run. The SRAM timing views are typical only, so
every path through an SRAM is an estimate. The extraction uses the kit's one
set of rules for both corners. The GDS leaves the SRAM cells empty, because
the kit has no layout for them; sign-off takes them as black boxes at their
LEF pins.

The grid of this run (M5 straps 0.12 um and M6 straps 0.288 um wide) later
failed the bank's IR limit and was widened; bank-signoff-1 gives the
routing figures of the widened grid.
