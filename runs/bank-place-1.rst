bank-place-1: first placement of the bank
=========================================

The bank of bank-synth-1 was taken through the floorplan, global placement
with scan stitching, detailed placement and a first clock tree with
``make clock-dir_bank``. It meets setup with margin at SS and holds at FF
after repair.

Floorplan
---------

The die is 123.864 x 91.800 um. Its width is 0.048 x 2,580 + 0.024 um, so
mirrored copies keep their pins on the top's M5 tracks. The eight ways
stand in two rows of two facing pairs (MY, 14 um channel, R0) at the outer
corner, and the LRU SRAM stands at the inner edge with its pins facing the
logic. The 190 signal pins are on M5 along the east end of the north edge,
every third track. Cells and SRAMs fill 65.7% of the core after placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT share
     - Area (um2)
   * - Placement, ideal clocks
     - +102.6
     - 0
     - +20.3 (SS)
     - 1.5%
     - 7,165
   * - Clock tree, propagated
     - +80.2
     - 0
     - +10.0 (FF)
     - 1.4%
     - 7,248

The worst paths after placement, from ``build/dir_bank/place_setup.rpt``
(levels count the cells between the SRAM and the flop):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Levels
   * - +102.6
     - ``g_way[2].u_way_ram.u_macro`` (read data)
     - ``stage1_others_forward[2]``
     - 18
   * - +104.3
     - ``g_way[6].u_way_ram.u_macro`` (read data)
     - ``stage1_others_forward[6]``
     - 17
   * - +105.5
     - ``g_way[0].u_way_ram.u_macro`` (read data)
     - ``stage1_others_forward[0]``
     - 18
   * - +114.6
     - ``g_way[4].u_way_ram.u_macro`` (read data)
     - ``stage1_last_holder[4]``
     - 19

Each is the correction and match of one way: the syndrome's XOR tree
(``XNOR2``, ``XOR2``, ``FAx1``), then ``AND`` and ``AO`` gates for the match
and the holder fields. After the clock tree the same paths lead, the worst
at +80.2 ps (way 6 to ``stage1_others_forward[6]``).

The clock tree has a latency of 159.6 to 168.3 ps at SS (8.8 ps skew). The
SRAM clock pins were taken off the tree and each SRAM was clocked by a copy
of the nearest leaf buffer, so that the SRAMs see the flops' arrival. Hold
repair then added 874 buffers, most of them for the SRAMs' 50 ps input
hold at FF.

Checks
------

``make check-floorplan-dir_bank`` passed all 16 items (layers, die width,
pins on M5 and on the tracks of all four orientations, utilization, way
pairs and channels, 4 chains of 250 or 251 flops). ``make eqcheck-dir_bank``
proved the placed netlist, with scan_en held at 0 and the scan outputs
removed, equal to the RTL. A netlist with one ``AND2`` changed to an
``OR2`` was found not equivalent, and a netlist from RTL that had been
edited after synthesis was found not equivalent too.

``make early-dir_bank`` (``signoff run --early`` on ``place.def``) gave
SIGNOFF PARTIAL with every judged check passed: lock, taps on all 8,010
placed cells, ``constrained`` 19 of 19, ``exceptions`` 3 of 3 and ``sdc`` 20
of 20.

Not run: routing, extraction and the sign-off timing, so the figures rest
on placement estimates and on the SRAMs' typical-only views.
