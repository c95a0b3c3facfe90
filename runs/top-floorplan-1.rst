top-floorplan-1: outline of the slice and height of the band
============================================================

The first top floorplans fixed the die, the bank outline that the top needs,
and the height of the central band. The bank outline of the plan (140 x 92
um) gives a 57.5 um band, but the slice is then only 47.7% full, counted
flat. The bank of bank-place-1 (123.864 um wide) leaves a band of 31 um, into
which the queue SRAMs do not fit. A bank of 133.944 x 91.800 um gives a 48.1
um band and 51.9% flat utilization, and the first global route over that
band is as clear as over the 57.5 um one. The top now takes that outline.

What was run
------------

The top netlist was synthesized with ``tools/synth.tcl`` from the RTL under
``rtl/`` as it stood at 14:50, with the sensor and the bank as cells of their
slow views. The design description that make's synthesis target reads did
not exist yet, so synthesis ran with the settings that target passes, and the
floorplan and placement scripts ran as ``floorplan-fisher_dir`` and
``place-fisher_dir`` run them, with ``BUILD_DIR=build/top/...``. The bank
abstracts were written by ``scripts/bank_outline_views.tcl``: an outline with
the 190 pins on M5 at the east end of the north edge, and a Liberty view that
holds only the port budgets (setup 550 ps, clock-to-output 400 ps). Every
timing figure here therefore rests on those budgets and on ideal clocks.

Die size from the areas
-----------------------

The flat content is the cells and SRAMs of the four banks and of the top, as
placed:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - One bank (cells, taps and nine SRAMs)
     - 7,158
     - bank-place-1
   * - Top cells, taps and buffers
     - 3,995
     - this run, after placement
   * - Queue SRAMs (2 x 8.36 x 33.6)
     - 562
     - LEF
   * - Sensor (14 x 18)
     - 252
     - LEF
   * - Slice, flat
     - 33,443
     - 4 x 7,158 + 4,809

At 52% the core is 64,313 um2, so a 1.2:1 die is 277.8 x 231.5 um. The banks
stand 2 x 2 at the corners with a channel of about 10 um between west and east
copies, so each bank is (277.8 - 10.1) / 2 = 133.9 um wide. The floorplan
script takes the bank width from the abstract and picks the channel that keeps
the east copies on the M5 grid and the die on the site grid (10.104 um). With
a bank of 0.048 x 2,790 + 0.024 = 133.944 um the die is 277.992 x 231.660 um
(858 rows), and the band is 231.660 - 2 x 91.800 = 48.060 um high.

The bank's own utilization then falls from 63% to 58.2% (7,158 um2 over
133.944 x 91.800 um). The bank floorplan has to take that width; until it
does, the top runs on the outline views.

Band height
-----------

The plan estimated 58 um from the horizontal tracks that the 576-bit bus and
the bank-port wires need beside the sensor and the queue SRAMs. The same top
netlist was placed and routed globally over both bands:

.. list-table::
   :header-rows: 1

   * - Bank outline (um)
     - Die (um)
     - Band (um)
     - Flat utilization
     - WNS (ps)
     - Overflow (edges)
     - Over 100%
   * - 139.992 x 92.070
     - 290.088 x 241.650
     - 57.510
     - 47.7%
     - +30.7
     - 6, all on M6
     - 1.2% of the die
   * - 133.944 x 91.800
     - 277.992 x 231.660
     - 48.060
     - 51.9%
     - +52.6
     - 1, on M6
     - 2.7% of the die
   * - 123.864 x 91.800 (bank-place-1)
     - 257.688 x 214.650
     - 31.050
     - not placed
     - not placed
     - not routed
     - not routed

On the 48.1 um band, layer use was (global route, this run):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              502475        119873           23.86%             0 /  0 /  0
    M4              505961        194251           38.39%             0 /  0 /  0
    M6              377380        150366           39.84%             1 /  0 /  1
    M7             1508967         66766            4.42%             0 /  0 /  0

The one overflowing edge lies in the bottom row of routing cells, at the pin
of ``egr_mask[56]`` over the south-west bank, where the bank leaves no
horizontal layer. The fullest cells are at the pin edge of the egress queue
SRAM (121% of what detailed routing can fill), not at the centre. Nothing
overflows beside the sensor. Since the narrower band routes as well as the
wider one, the band takes what 52% leaves, and the floorplan check holds it to
at least 48 um.

With the bank of bank-place-1 the band is 31.05 um, lower than the 33.6 um
queue SRAMs, and the floorplan stops when it places the egress queue.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Object
     - Place (um)
     - Orientation
   * - ``u_bank0`` .. ``u_bank3``
     - (0, 0), (144.048, 0), (0, 139.860), (144.048, 139.860)
     - R0, MY, MX, R180
   * - ``u_sensor``
     - (156.000, 106.920), centre 24.0 um east of the die centre
     - R0, pins north
   * - request queue SRAM
     - (50.598, 101.520)
     - MY, pins east
   * - egress queue SRAM
     - (219.024, 101.520)
     - R0, pins west

The sensor has a placement blockage 4 um around it and routing blockages on
M1 to M6 over it, open on M5 only over its pin strip. Its 19 capture flops
and the ``sample`` flop are kept in a 6 um strip north of the halo. The
pass-through stages are kept in 10 um strips at the west and east ends of the
band: 864 cells a side, entry stages at the entry edge and exit stages at the
exit edge. The south and north pins are on every second M7 track within 40 um
and 20 um of the centre, clear of the straps. The pass-through pins are on M4
and M6 over the band height.

The grid has M1 and M2 rails in the band, M5 straps at 5.4 um and M6 straps
at 10.8 um in the band (sparse, because the bus runs on M6), M7 straps at 10
um per rail over the whole slice, crossing the banks' M6 straps, M8 straps
at 10 um per rail, and one 8 um M9 strap under each bump column. The bumps of
each rail stand on a 40 um grid, the VSS columns 20 um from the VDD ones, and
one VDD and VSS pair stands 10 um to either side of the sensor's centre. The
floorplan writes each bump as a 10 um square of feed points on its strap to
``power_sources.toml`` beside the layout, for the IR analysis.

Checks
------

The floorplan check (``scripts/check_floorplan.py fisher_dir``) passed all 25
items on the placed 48.1 um floorplan, and failed 14 items on
``tests/cases/floorplan_bad_top.def``, among them the aspect ratio, the bank
orientation, the bank pins off the M5 tracks, the sensor distance and halo,
and the pin sides (``make test-check-floorplan-fisher_dir``).

Not checked
-----------

No clock tree, detailed routing, IR analysis or hold at FF was run. The bank
views are the outline and its budgets, not a placed bank, so paths at the
bank ports are estimates, and the queue SRAMs have typical views only.
