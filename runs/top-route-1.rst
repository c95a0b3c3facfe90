top-route-1: clock tree and routing of the top
==============================================

The top of top-place-1 was given its clock trees, routed and streamed to GDS
with the routed bank's views and GDS as they stood under ``build/dir_bank``.
On the way the sensor moved to the centre of the band and the queue SRAMs to
its ends, and the placement density fell to 0.45. The clock trees meet their
aims and the timing closes on global-route wires, but the detailed route
leaves 809 markers, 652 of them at the pin edges of the two queue SRAMs. The
48.1 um band does not leave the router the room it needs there.

What was run
------------

Every stage ran as ``make final-fisher_dir`` runs it, with 4 threads and the
committed scripts of ``flow/fisher_dir/``, on the RTL of 16:28 (18,328 cells
after synthesis). The floorplan, placement and clock stages were run again for
each experiment in ``build/top/exp*``, and the final layout in
``build/fisher_dir``.

Clock trees
-----------

``clock.tcl`` builds both trees with the bank views loaded. The tree builder
takes the banks' insertion delay from their views (``max_clock_tree_path``,
207 to 245 ps at SS by input slew), which is that of the bank's latest
register. The bank's port registers lie earlier by its own skew, so
``bank_latency.tcl`` measures their mean clock arrival in the routed bank, one
session a corner (184.6 ps at SS and 108.1 ps at FF), and ``clock.tcl`` then
gives each bank pin one or two buffers, sized to bring those registers nearest
the mean of the core registers at SS. The SRAM and sensor clock pins were
checked to hang on the ungated tree, which they did, so none had to be moved.

Clock arrival at the registers on both sides of the bank ports, from the
placement estimate of the clock stage (``clk``, mean, ps):

.. list-table::
   :header-rows: 1

   * - Sink
     - SS
     - FF
   * - Core registers (6,767)
     - 430.3 (418.4 to 439.2)
     - 253.4 (244.9 to 262.6)
   * - Bank port registers, ``u_bank0`` to ``u_bank3``
     - 433.8, 440.7, 431.9, 442.7
     - 255.7, 251.6, 253.8, 253.7
   * - Queue SRAM clock pins (4)
     - 434.2 to 437.9
     - 252.4 to 256.0
   * - Sensor clock pin
     - 422.6
     - 248.5

The bank port registers are the bank pin's arrival plus the measured port
latency. They lie 1.6 to 12.4 ps after the core registers at SS and within 2.3
ps of them at FF. ``pclk`` reaches its 91 registers at 207.5 to 215.6 ps at
SS. The tree of ``clk`` has 518 buffers and that of ``pclk`` 17.

Setup and hold were repaired after the tree on both corners, with the SDC read
again after ``set ::clock_tree_built 1``: +73.8 ps setup, +9.9 ps hold (hold
margin 10 ps), with 3,086 hold buffers. The flow leaves ``scan_en`` free, so
the shift paths are repaired for hold as well. The SRAM inputs' 50 ps hold
comes with the SRAM view itself.

Global route
------------

The band is 48.1 um high and carries the 576 long wires of the pass-through
bus on M2, M4 and M6 past the sensor's keep-out (M1 to M6) and the two queue
SRAMs (M1 to M4). ``route.tcl`` stops the stage when more than 10 gcells
overflow, and the router otherwise goes on with ``-allow_congestion``. Usage
and overflow of the final global route (``route.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              459965        158710           34.50%             1 /  0 /  3
   M3              628647        146218           23.26%             0 /  0 /  0
   M4              463661        231044           49.83%             1 /  0 /  1
   M5              454173         79919           17.60%             0 /  0 /  0
   M6              377324        175566           46.53%             1 /  0 /  3
   M7             1506612         77240            5.13%             0 /  0 /  0
   route: 7 congested gcells at global route
   route: 4 congested gcells after repair

Setup after the repair on global-route wires is +81.0 ps and hold +11.4 ps,
with 2,655 more hold buffers. The final layout holds 31,125 standard cells
(3.6% LVT, 0.6% SLVT).

Experiments
-----------

Each row changed the floorplan or the route stage and was judged by its global
and detailed route. Markers are the detailed router's count at its end.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Markers
   * - route-a
     - Layer adjustments 0.4 to 0.1, queue SRAMs 80 um from the centre, sensor 24 um east
     - 2,896 overflow, stopped by the router
     - not routed
   * - route-b
     - Adjustments 0.15 to 0.05
     - 1,485 overflow
     - 1,066
   * - route-c
     - Queue SRAMs 112 um out, adjustments 0.05 (0 on M6 and M7)
     - 3 gcells
     - 2,060
   * - expA
     - Sensor centred
     - 9 gcells
     - 1,868
   * - expB
     - Sensor centred, queue SRAMs 80 um out
     - stopped by the router
     - not routed
   * - expC
     - Corridors beside the sensor and SRAMs held to 30% density
     - 6 gcells
     - 1,722
   * - expE
     - Placement density 0.45, rows 4.32 um clear of the SRAM sides
     - 5 gcells
     - 1,422 to 1,673
   * - expF
     - As expE, sensor 24 um east
     - 4 gcells
     - 1,662
   * - expG
     - As expE, queue SRAMs 96 um out
     - 1 gcell
     - 1,515
   * - expH
     - M5 blocked over the SRAM pin edges
     - 4 gcells
     - 2,516
   * - expI, expJ
     - Pass-through strips 14 um wide
     - over 5,300 gcells, stopped
     - not routed
   * - expK
     - Half the M4 capacity kept in front of the SRAM pins
     - 5 gcells
     - 1,569
   * - expL
     - Slew repair left out on global-route wires
     - 3 gcells
     - 821
   * - expM
     - As expL, M4 blocked inside the SRAM pin edge
     - 4 gcells
     - 2,385
   * - expN (final)
     - As expE, slew repair on placed wires before the global route
     - 7 gcells
     - 809

The largest gain came from the last step. On global-route wires the slew
repair inserted 11,614 buffers in 10,141 nets, most of them on nets into or
over the banks, and those buffers crowded the band. Repaired on placed wires
before the global route, the same step inserts 58 buffers, and the global
route leaves no slew or capacitance miss.

Detailed route
--------------

The router stops after three rounds and reports that the remaining markers lie
at obstructions, pins or supply wires. By place (``route_drc.rpt``):

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
   * - Egress queue SRAM, pin edge
     - 349
   * - Request queue SRAM, pin edge
     - 303
   * - East pass-through strip
     - 75
   * - West pass-through strip
     - 42
   * - South pins, over the banks
     - 16
   * - Rest of the band, sensor included
     - 20

By layer, M4 has 651 and M2 69. The SRAM pins are 24 nm squares on M4 at the
SRAM's edge, 3 tracks apart, and the SRAM's own M4 supply rails start 24 nm
past them. Where the router reaches a pin from M5 with a via, its M4 landing
reaches into those rails, for example on ``_07255_`` at
``u_egress.u_egress_queue.u_macro/rdata_out[53]``. In the bank the same kind
of pin is reached along its M4 track, and the bank routes clean. In the top,
every wire that passes an SRAM in its height must climb to M6, and the M4
tracks in front of the pins are not kept for the pin wires.

A taller band is the cure that the floorplan allows: the plan's bank outline
of 140 um gives a 57.5 um band, at a flat utilization of 47.7%. That needs the
bank's width changed in its own flow.

Extraction and hand-off
-----------------------

The extractor refuses the routed layout (155 faults, RCX-0577), so
``final.tcl`` times the placement estimate instead (+60.5 ps setup, +8.7 ps
hold at SS and FF), and ``make handoff-fisher_dir`` writes the GDS, LEF,
netlist, constraints and the three Liberty views from that estimate, and no
SPEF; the target fails on the missing SPEF. The GDS holds the four banks'
layouts and leaves the queue SRAMs and the sensor empty, as black boxes.

Not run or not met
------------------

- The detailed route is not clean (809 markers), and the top has no extracted
  parasitics, so every timing figure after the global route is an estimate.
- Flat timing across the top and the four banks was not run.
- The bank views and GDS changed under the top several times during these
  runs. The final top was placed with the views of 16:20 and merged with the
  bank GDS of 16:33, whose LEF and Liberty had the same content.
