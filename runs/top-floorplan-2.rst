top-floorplan-2: the top redrawn as a cross
===========================================

The band floorplan of top-floorplan-1 left about 1,000 router markers at the
queue SRAMs' pin edges, and its south and north pins crossed the banks on M7.
The top was redrawn inside the same outline (277.992 x 231.660 um, 64,400 um2
against the 64,600 um2 goal): banks of 122.04 um, a spine of 33.912 um between
the south banks with the queue SRAMs as a facing pair, the south pins at its
foot, and no top signal over a bank (an M7 obstruction over each copy). Each
variant below was judged by the global route of the placement stage, and the
kept one by the global and detailed route of the routing stage. Setup is the
flow's figure at SS on placement wires.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - North half of the spine
     - Sensor
     - Placement overflow
     - Setup (ps)
     - Outcome
   * - 1
     - banks aligned; transaction table, APB block and sensor interface in the
       north half
     - band centre
     - 71,819 (15% of the die over 100%)
     - n/a
     - the table's 2,167 registers and their compare logic in the band pull
       some 1,300 wires through the spine's mouth
   * - 2
     - banks aligned; APB block and sensor interface only
     - band centre
     - 14
     - +102.5
     - routes, but about 34 x 60 um of the north half hold no cell (design
       review F3)
   * - 3
     - north banks 10.968 um apart, whole APB block in the gap
     - band centre
     - 4,517
     - +105.0
     - the register file's wires to the band crowd the gap's foot, above the
       sensor's capture flops
   * - 4
     - banks aligned; APB block and sensor interface
     - 26 um north, in the north half
     - 1
     - +150.6
     - routes; the north half above the APB block stays empty (F3)
   * - 5
     - north banks apart, APB block in the gap
     - 26 um south, over the queue SRAMs
     - 8,965
     - +126.0
     - every wire from the spine to the band passes the sensor
   * - 7
     - as 3, bank pins moved 14 um from the pin corner
     - band centre
     - 4,503
     - +106.0
     - the gap's foot stays crowded
   * - 8
     - as 7, only the APB slave and its synchronizers in the gap
     - band centre
     - 74
     - +84.8
     - routing stage: 311 congested gcells at the SRAMs' tops, 4 um under the
       band
   * - 9
     - as 8, queue SRAMs 10.8 um under the band
     - band centre
     - 0
     - +97.5
     - routing stage: 3 overflowing gcells; detailed route stopped by 331
       SRAM pins off the M4 tracks in their flipped orientations
   * - 14
     - as 9, SRAMs on the M4 tracks, south port registers at the foot,
       regions inclusive, sensor rows cut without a halo on the banks
     - band centre
     - 0
     - +121.7
     - routing stage: 16 congested gcells; detailed route 1,904 markers, 844
       of them on M4 at the SRAM pin edges and 318 at the south pins
   * - 17
     - as 14, SRAM abstract with M4 obstructed to the pin edge, pins at each
       layer's own width, sensor 12 um east
     - 12 um east of the centre
     - 0
     - +107.0
     - routing stage: 0 congested gcells, 1 after repair, setup +21.9 ps on
       global-route wires; detailed route 0 markers
   * - 18
     - banks aligned, APB block in three tiers over the north half
     - 26 um north
     - 0
     - +108.7
     - 4 of 18 slices of the north half still hold no cell; the supply model
       gave 1.75% against 1.96% for variant 17, but with the banks drawn at
       their centre lines only

Variant 17 is kept, with the top grid of the power-grid revision. The runs of
variants 1 to 9 are in build/fisher_dir and build/top (logs pl1 to pl9, rt8
to rt9); 12 to 18 in build/exp2 to build/exp4.

Causes and fixes
----------------

Three faults of the first cross drawings were the floorplan script's, found by
the project's floorplan check on variant 11. The trace from the south output
ports followed ``scan_out`` into the banks, so the spine region held 386
cells that belong next to the bank pins; the trace now stops at a block. The
spine and gap regions were exclusive, so no buffer added after the floorplan
could stand in them, and every egress output ran up to the band and back; they
are now inclusive. The sensor's rows were cut with ``cut_rows``, which applies
its 4 um halo to the banks too, and cut 4 um of rows from each side of the
spine; the sensor's halo is now cut from the rows alone.

The SRAM pin edges (variant 14) are a property of the kit's fakeregfile
abstract. Its VDD and VSS rails on M4 start 0.048 um inside the pin edge, but
its M4 obstruction starts only at 0.1 um, so the router lands pin wires in the
strip between, against the rails' ends (292 and 254 markers at the two pin
edges, corner spacing and end-of-line rules). The kit's fakeram abstracts
obstruct M4 over the whole macro, and their pins route clean in the bank. The
layout now reads a copy of the register file's abstract with M4 obstructed to
the pin edge (``scripts/macro_abstract.py``, ``make queue-abstract``), and the
sign-off configuration names that copy. The south pins (318 markers) were
placed at 0.032 um on M5, whose width table allows 0.024 um; each pin now
takes its layer's own width.

With the sensor at the band's centre, the wires that leave the north gap turn
at the band's top edge right above the sensor's capture flops, and horizontal
overflow (14 to 133 gcells from run to run) stood west of the sensor. Moving
the sensor 12 um east puts the gap's foot over free band, and the global route
of the routing stage had no overflow.

Not done
--------

The spine's lower half holds only the south port registers at its foot
(10.8 um) and the ingress cells; between the foot and the queue SRAMs about
34 um of the spine hold no cell. The floorplan check reports it as a failure
of its own rule (no stretch without cells wider than 12 um between
partitions). The spine's width is set by the SRAM pair (design review F2), and
moving more logic into it raised the overflow (variants 12 and 13: 274 and 93
at placement).
