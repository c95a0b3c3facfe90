Runs
====

Every run that reached a stage of the layout flow has a row here. Slacks are
in ps at SS (0.63 V, 100 C) with 5% OCV, hold at FF after the clock tree and
at SS before it. Before the clock tree the clocks are ideal. Area is the
standard-cell and macro area, and cells count standard cells and macros
without taps and endcaps. A run that decided something has its own record,
named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `bank-synth-1 <bank-synth-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` synthesis
     - -51.8 (estimate)
     - -213.0
     - not timed
     - not routed
     - not routed
     - 6,829
     - 6,836
   * - `bank-place-1 <bank-place-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` detailed placement
     - +102.6
     - 0
     - +20.3 (SS)
     - not routed
     - not routed
     - 7,165
     - 8,019
   * - `bank-place-1 <bank-place-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` clock tree
     - +80.2
     - 0
     - +10.0 (FF)
     - not routed
     - not routed
     - 7,248
     - 8,933
   * - `top-floorplan-1 <top-floorplan-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` global route, bank outline 139.992 x 92.070 um, band 57.5 um
     - +30.7 (outline views)
     - 0
     - +25.0 (SS)
     - 6 edges
     - not routed
     - 4,828
     - 22,613
   * - `top-floorplan-1 <top-floorplan-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` floorplan with the bank of bank-place-1: stopped, the 31.05 um band is lower than the queue SRAMs
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
     - not placed
   * - `top-place-1 <top-place-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` global route, bank outline 133.944 x 91.800 um, band 48.1 um
     - +52.6 (outline views)
     - 0
     - +25.0 (SS)
     - 1 edge
     - not routed
     - 4,809
     - 22,484
   * - `top-place-1 <top-place-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` global route by the make targets, RTL of 15:01, band 48.1 um
     - +38.6 (outline views)
     - 0
     - +25.1 (SS)
     - 2 edges
     - not routed
     - 4,969
     - 23,271
   * - `top-place-1 <top-place-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` global route by the make targets and the design description, RTL of 15:06, band 48.1 um
     - +42.3 (outline views)
     - 0
     - +24.9 (SS)
     - 4 edges
     - not routed
     - 4,980
     - 23,464
   * - `bank-route-1 <bank-route-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` global route, RTL of commit 413e0f0, first grid
     - +52.8
     - 0
     - -0.3 (FF)
     - 20 edges
     - not routed
     - 7,203
     - 8,291
   * - `bank-route-1 <bank-route-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` detailed route, extracted, first grid
     - +95.7
     - 0
     - +11.3 (FF)
     - 20 edges
     - 0
     - 7,211
     - 8,335
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` sign-off run 2, first grid: IR 0.735% against 0.5%
     - +109.3 (sign-off)
     - 0
     - +12.1 (FF)
     - 20 edges
     - 0
     - 7,211
     - 8,335
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` global route, widened grid
     - -59.3
     - -492.2
     - +0.6 (FF)
     - 261 edges
     - not routed
     - 7,198
     - 8,281
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` detailed route, extracted, widened grid
     - +48.2
     - 0
     - +10.4 (FF)
     - 261 edges
     - 0
     - 7,221
     - 8,500
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` sign-off run 3, widened grid: IR 0.419%, fails gatesim and mutants only
     - +59.0 (sign-off)
     - 0
     - +10.1 (FF)
     - 261 edges
     - 0
     - 7,221
     - 8,500
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` global route, widened grid, M6 straps 0.9 um higher
     - -133.9
     - -847.9
     - +2.6 (FF)
     - 256 edges
     - not routed
     - 7,260
     - 8,976
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` detailed route, extracted, M6 straps 0.9 um higher
     - +74.7
     - 0
     - +11.4 (FF)
     - 256 edges
     - 0
     - 7,287
     - 9,173
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``dir_bank`` sign-off run 4: IR 0.409%, fails gatesim and mutants only
     - +79.6 (sign-off)
     - 0
     - +12.1 (FF)
     - 256 edges
     - 0
     - 7,287
     - 9,173
   * - `top-route-1 <top-route-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` clock tree, bank pins balanced to the core registers
     - +73.8
     - 0
     - +9.9 (FF)
     - not routed
     - not routed
     - 5,520
     - 28,419
   * - `top-route-1 <top-route-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` global route, repaired
     - +81.0
     - 0
     - +11.4 (FF)
     - 4 gcells
     - not routed
     - 5,821
     - 31,132
   * - `top-route-1 <top-route-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` detailed route and GDS, not extracted (shorts)
     - +60.5 (placement estimate)
     - 0
     - +8.7 (placement estimate)
     - 4 gcells
     - 809 markers
     - 5,821
     - 31,132
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - 2026-12-20
     - uncommitted
     - ``fisher_dir`` detailed route and GDS with the queue SRAMs' grid and the 1.9 um M9 straps, not extracted (shorts)
     - +103.2 (global route)
     - 0
     - +10.8 (FF, global route)
     - 7 gcells
     - 973 markers
     - 5,726
     - 29,986
   * - `bank-signoff-3 <bank-signoff-3.rst>`_
     - 2026-12-20
     - 1237ebb
     - ``dir_bank`` sign-off, 122.04 um wide, SIGNOFF PASS
     - +73.0
     - 0
     - +10.0 (FF)
     - 0 gcells
     - 0 markers
     - 7,218
     - 9,080
   * - `top-floorplan-2 <top-floorplan-2.rst>`_
     - 2026-12-20
     - uncommitted (variants 1 to 18)
     - ``fisher_dir`` placement and global route of the cross, variant 17
     - +107.0
     - 0
     - +25.0 (SS)
     - 0 gcells
     - 0 markers (routing stage)
     - not recorded
     - not recorded
   * - `top-route-2 <top-route-2.rst>`_
     - 2026-12-20
     - 3e58ed8
     - ``fisher_dir`` detailed route and GDS of the cross
     - +102.2 (flow)
     - 0
     - +10.0 (FF, flow)
     - 1 gcell
     - 0 markers
     - 5,817
     - 31,296
   * - `top-signoff-4 <top-signoff-4.rst>`_
     - 2026-12-20
     - 3fad6e9
     - ``fisher_dir`` sign-off, SIGNOFF FAIL (clock slew, port buffers, record)
     - +106.5
     - 0
     - +10.0 (FF)
     - 1 gcell
     - 0 markers
     - 5,943
     - 33,727
   * - `top-signoff-5 <top-signoff-5.rst>`_
     - 2026-12-20
     - 84b5dbd
     - ``fisher_dir`` sign-off, SIGNOFF PASS
     - +96.8
     - 0
     - +10.1 (FF)
     - 1 gcell
     - 0 markers
     - 5,817
     - 31,296
   * - `signoff-1 <signoff-1.rst>`_
     - 2026-12-20
     - df4a451
     - both levels from an empty build folder to GDS, SIGNOFF PASS at both; flat timing and own checks
     - +96.8 (top), +87.4 (flat)
     - 0
     - +10.1 (FF, top), +10.0 (FF, flat)
     - 1 gcell
     - 0 markers
     - 5,817 (top), 7,218 (bank)
     - 31,296 (top), 9,080 (bank)
   * - `top-floorplan-3 <top-floorplan-3.rst>`_
     - 2026-12-21
     - 10e0433
     - ``fisher_dir`` detailed route, south port buffers and queue tie cells in the spine's groups
     - +105.4 (flow)
     - 0
     - +10.2 (FF, flow)
     - 2 gcells
     - 0 markers
     - 5,900
     - 32,470
   * - `top-floorplan-3 <top-floorplan-3.rst>`_ (top-signoff-6)
     - 2026-12-21
     - fa6fdce
     - ``fisher_dir`` sign-off, SIGNOFF PASS
     - +100.9
     - 0
     - +9.6 (FF)
     - 2 gcells
     - 0 markers
     - 5,900
     - 32,470
   * - `top-floorplan-3 <top-floorplan-3.rst>`_
     - 2026-12-21
     - fa6fdce
     - ``fisher_dir`` hold margin of 12 ps in the flow, ``--only slack``: not kept
     - +101.9
     - 0
     - +8.7 (FF)
     - 2 gcells
     - 0 markers
     - not measured
     - not measured
   * - `signoff-2 <signoff-2.rst>`_
     - 2026-12-21
     - 8b2d643
     - release 1.0.1: both levels from an empty build folder to GDS, SIGNOFF PASS at both against the release bars; every own check passed
     - +100.9 (top), +73.0 (bank), +87.0 (flat)
     - 0
     - +9.6 (FF, top), +10.0 (FF, bank), +9.7 (FF, flat)
     - 2 gcells
     - 0 markers
     - 5,900 (top), 7,218 (bank)
     - 32,470 (top), 9,080 (bank)
   * - `bank-eco-1 <bank-eco-1.rst>`_
     - 2026-12-21
     - 9e7c757
     - ``dir_bank`` ECO 1 on the routed release bank: 20 cells added, 16 removed, 62 nets routed again
     - +67.2 (flow)
     - 0
     - +10.5 (FF, flow)
     - not run (incremental)
     - 0 markers
     - 7,220
     - 9,084
   * - `bank-eco-1 <bank-eco-1.rst>`_ (bank-eco-signoff-1)
     - 2026-12-21
     - 9e7c757
     - ``dir_bank-eco1`` sign-off, SIGNOFF PASS
     - +73.0
     - 0
     - +10.0 (FF)
     - not run (incremental)
     - 0 markers
     - 7,220
     - 9,084
   * - `eco1-signoff-1 <eco1-signoff-1.rst>`_
     - 2026-12-21
     - 5f1600a
     - ECO 1 sign-off: ``dir_bank-eco1`` SIGNOFF PASS, ``fisher_dir-eco1`` all checks but ``frozen`` (tool row); flat timing and own checks
     - +100.9 (top), +73.0 (bank), +87.0 (flat)
     - 0
     - +9.6 (FF, top), +10.0 (FF, bank), +9.7 (FF, flat)
     - 2 gcells (top, release)
     - 0 markers
     - 5,900 (top), 7,220 (bank)
     - 32,470 (top), 9,084 (bank)
   * - `signoff-3 <signoff-3.rst>`_
     - 2026-12-21
     - e74a837
     - release 1.1: release 1.0.1 and ECO 1 from an empty build folder; PASS at ``dir_bank``, ``fisher_dir`` and ``dir_bank-eco1``, OPEN at ``fisher_dir-eco1`` on its tool row; every own check passed
     - +100.9 (top), +73.0 (bank), +87.0 (flat), the same for ECO 1
     - 0
     - +9.6 (FF, top), +10.0 (FF, bank), +9.7 (FF, flat)
     - 2 gcells (top)
     - 0 markers
     - 5,900 (top), 7,218 / 7,220 (bank, release / ECO 1)
     - 32,470 (top), 9,080 / 9,084 (bank, release / ECO 1)
   * - `signoff-4 <signoff-4.rst>`_
     - 2026-12-21
     - 92da091
     - release 1.1.1: release 1.0.1 and ECO 1 from an empty build folder, final DEFs byte for byte signoff-3's; PASS at ``dir_bank``, ``fisher_dir`` and ``dir_bank-eco1``, OPEN at ``fisher_dir-eco1`` on its tool row; every own check passed, with the six- and seven-way runs, the view order and the ECO stage's bad starts
     - +100.9 (top), +73.0 (bank), +87.0 (flat), the same for ECO 1
     - 0
     - +9.6 (FF, top), +10.0 (FF, bank), +9.7 (FF, flat)
     - 2 gcells (top)
     - 0 markers
     - 5,900 (top), 7,218 / 7,220 (bank, release / ECO 1)
     - 32,470 (top), 9,080 / 9,084 (bank, release / ECO 1)
   * - `signoff-5 <signoff-5.rst>`_
     - 2026-12-21
     - dd629de
     - release 1.1.1 on a new machine, stopped during the top's sign-off: ``dir_bank`` SIGNOFF PASS with the lock compared, both release DEFs byte for byte signoff-4's
     - +73.0 (bank)
     - 0
     - +10.0 (FF, bank)
     - 2 gcells (top)
     - 0 markers
     - 5,900 (top), 7,218 (bank)
     - 32,470 (top), 9,080 (bank)
   * - `signoff-6 <signoff-6.rst>`_
     - 2026-12-21
     - 9c7a536
     - release 1.1.2: release 1.0.1 and ECO 1 from an empty build folder, every sign-off run a release run; PASS at ``dir_bank``, ``fisher_dir``, ``dir_bank-eco1`` and ``fisher_dir-eco1``; every own check passed; final DEFs byte for byte signoff-4's
     - +100.9 (top), +73.0 (bank), +87.0 (flat), the same for ECO 1
     - 0
     - +9.6 (FF, top), +10.0 (FF, bank), +9.7 (FF, flat)
     - 2 gcells (top)
     - 0 markers
     - 5,900 (top), 7,218 / 7,220 (bank, release / ECO 1)
     - 32,470 (top), 9,080 / 9,084 (bank, release / ECO 1)
   * - `signoff-7 <signoff-7.rst>`_
     - 2026-12-21
     - db7e8d8
     - the layout scripts' shared procedures and one GDS merge, stopped during the top's sign-off: ``dir_bank`` SIGNOFF PASS as a release run, the bank's and the top's final DEFs byte for byte signoff-6's
     - +73.0 (bank)
     - 0
     - +10.0 (FF, bank)
     - 2 gcells (top)
     - 0 markers
     - 5,900 (top), 7,218 (bank)
     - 32,470 (top), 9,080 (bank)
   * - `signoff-8 <signoff-8.rst>`_
     - 2026-12-21
     - f9623ff
     - release 1.1.3: release 1.0.1 and ECO 1 from an empty build folder, every sign-off run a release run; PASS at ``dir_bank``, ``fisher_dir``, ``dir_bank-eco1`` and ``fisher_dir-eco1``; every own check passed; final DEFs byte for byte signoff-6's; mutants 30 of 30 (top) and 29 of 30 (bank)
     - +100.9 (top), +73.0 (bank), +87.0 (flat), the same for ECO 1
     - 0
     - +9.6 (FF, top), +10.0 (FF, bank), +9.7 (FF, flat)
     - 2 gcells (top)
     - 0 markers
     - 5,900 (top), 7,218 / 7,220 (bank, release / ECO 1)
     - 32,470 (top), 9,080 / 9,084 (bank, release / ECO 1)
   * - `grade-1ghz-layout-1 <grade-1ghz-layout-1.rst>`_
     - 2026-12-21
     - uncommitted
     - 1.0 GHz grade, both levels to routing: release settings (1), setup repair margins of 30 and 20 ps (2), the top again with the grade's bank views (2b at high synthesis effort, 2c at the default)
     - +41.5 (bank, 2), +53.5 (top, 2c), flow's timing
     - 0
     - +11.0 (FF, bank), +8.0 (FF, top)
     - 62 (bank), 3 (top) tracks
     - 0 markers
     - 7,290 (bank), 50,545 (top with its banks and SRAMs), flow's design area
     - 9,378 (bank), 30,723 (top)
   * - `grade-signoff-1 <grade-signoff-1.rst>`_
     - 2026-12-21
     - e6cafc0
     - 1.0 GHz grade signed off level by level: ``dir_bank-1ghz`` SIGNOFF PASS (28 passed, recorded); the top's run stopped after its timing, frozen and crossing checks passed; flat timing and the port-register clock check then failed on that top and were mended
     - +37.1 (bank), +85.9 (top, stopped run)
     - 0
     - +9.8 (FF, bank), +10.4 (FF, top, stopped run)
     - 62 (bank), 3 (top) tracks
     - 0 markers
     - 7,291 (bank), flow's design area
     - 9,493 (bank)
   * - `signoff-9 <signoff-9.rst>`_
     - 2026-12-21
     - a711857
     - release 1.0.1 and ECO 1 from an empty build folder, every sign-off run a release run at twelve jobs; PASS at ``dir_bank``, ``fisher_dir``, ``dir_bank-eco1`` and ``fisher_dir-eco1``; every own check of both passed; final DEFs byte for byte signoff-8's; stopped at the grade's first sign-off, which the command refused (``--record`` beside ``--release``)
     - +100.9 (top), +73.0 (bank), +87.0 (flat), the same for ECO 1
     - 0
     - +9.6 (FF, top), +10.0 (FF, bank), +9.7 (FF, flat)
     - 2 gcells (top)
     - 0 markers
     - 5,900 (top), 7,218 / 7,220 (bank, release / ECO 1)
     - 32,470 (top), 9,080 / 9,084 (bank, release / ECO 1)
   * - `grade-signoff-2 <grade-signoff-2.rst>`_
     - 2026-12-21
     - a711857
     - 1.0 GHz grade's top with the grade bank of grade-signoff-1, recorded: SIGNOFF FAIL on ``gatesim`` (final/test=recall) alone, 29 passed; flat timing, targets, bumps, floorplans, four-state, scan, equivalence (bank), views and integration tables passed
     - +87.8 (top), +52.3 (flat)
     - 0
     - +9.3 (FF, top), +9.3 (FF, flat)
     - 1 track (top)
     - 0 markers
     - 50,584 (top with its banks and SRAMs), flow's design area
     - 30,114 (top)
   * - `signoff-10 <signoff-10.rst>`_
     - 2026-12-21
     - 52e4568
     - release 1.0.1, ECO 1 and the 1.0 GHz grade from an empty build folder in one ``make signoff``, every step passed; PASS at the release's and ECO 1's four configurations as release runs, final DEFs byte for byte signoff-8's; ``dir_bank-1ghz`` PASS and ``fisher_dir-1ghz`` OPEN on its pending ``gatesim`` item, as plain runs
     - +100.9 (top), +73.0 (bank), +87.0 (flat); grade +87.8 (top), +37.1 (bank), +52.3 (flat)
     - 0
     - +9.6 / +10.0 / +9.7 (FF); grade +9.3 / +9.8 / +9.3 (FF)
     - 2 gcells (top); grade 1 track (top)
     - 0 markers
     - 5,900 (top), 7,218 (bank); grade 50,584 (top with banks and SRAMs, flow's design area), 7,291 (bank)
     - 32,470 (top), 9,080 (bank); grade 30,114 (top), 9,493 (bank)
   * - `signoff-11 <signoff-11.rst>`_
     - 2026-12-22
     - eedca6c
     - signoff-10's run with the routed bank's and top's own equivalence checks added, at both grades, every step passed; PASS at the release's and ECO 1's four configurations as release runs; ``dir_bank-1ghz`` PASS and ``fisher_dir-1ghz`` OPEN on its pending ``gatesim`` item, as plain runs; every final DEF byte for byte signoff-10's
     - +100.9 (top), +73.0 (bank), +87.0 (flat); grade +87.8 (top), +37.1 (bank), +52.3 (flat)
     - 0
     - +9.6 / +10.0 / +9.7 (FF); grade +9.3 / +9.8 / +9.3 (FF)
     - 2 gcells (top); grade 1 track (top)
     - 0 markers
     - 5,900 (top), 7,218 (bank); grade 50,584 (top with banks and SRAMs, flow's design area), 7,291 (bank)
     - 32,470 (top), 9,080 (bank); grade 30,114 (top), 9,493 (bank)
   * - `signoff-12 <signoff-12.rst>`_
     - 2026-12-22
     - 3777f42
     - release 1.2: the same run with the reference model's state limit fixed and the pending list empty, every step passed; SIGNOFF PASS at all six configurations, each as a release run; every final DEF byte for byte signoff-11's
     - +100.9 (top), +73.0 (bank), +87.0 (flat); grade +87.8 (top), +37.1 (bank), +52.3 (flat)
     - 0
     - +9.6 / +10.0 / +9.7 (FF); grade +9.3 / +9.8 / +9.3 (FF)
     - 2 gcells (top); grade 1 track (top)
     - 0 markers
     - 5,900 (top), 7,218 (bank); grade 50,584 (top with banks and SRAMs, flow's design area), 7,291 (bank)
     - 32,470 (top), 9,080 (bank); grade 30,114 (top), 9,493 (bank)
   * - `grade-bench-1 <grade-bench-1.rst>`_
     - 2026-12-22
     - 91387e2
     - the grade's two configurations signed off with the bench at 1.0 ns (``--record``); function runs at the four 800 MHz configurations; DEFs byte for byte signoff-12's
     - grade +87.8 (top), +37.1 (bank)
     - 0
     - grade +9.3 / +9.8 (FF)
     - not read
     - 0 markers
     - not read
     - not read
   * - `spares-base-1 <spares-base-1.rst>`_
     - 2026-12-22
     - c2fd8d1
     - spare base: SIGNOFF PASS at ``dir_bank-spares`` and ``fisher_dir-spares`` (``--record``); first top failed the spine floorplan rule, second top with a named group passes it
     - +101.4 (top), +81.4 (bank), +86.1 (flat, first top)
     - 0
     - +9.4 / +9.6 (FF)
     - not read
     - 0 markers
     - 5,112 (top), 1,426 (bank), sign-off's cell area
     - 40 groups, 1,480 spare cells (bank); 23 groups (top)
   * - `bank-spread-1 <bank-spread-1.rst>`_
     - 2026-12-23
     - uncommitted (the test of e5a18aa)
     - testbench only: request rate by bank pattern, 1000 / 1000 / 933 per kilocycle
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `completion-bound-1 <completion-bound-1.rst>`_
     - 2026-12-23
     - uncommitted (the tests of e5a18aa and f694834)
     - testbench only: the completion-bound case fails on release 1.0.1 and ECO 1, passes with ECO 2
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `eco2-signoff-1 <eco2-signoff-1.rst>`_
     - 2026-12-23
     - f694834
     - ECO 2's top laid out again around the ECO 1 bank, SIGNOFF PASS at ``fisher_dir-eco2`` (``--record``, second run; the first failed on thirteen bench runs)
     - +148.3 (top), +87.4 (flat)
     - 0
     - +6.7 / +6.7 (FF)
     - 1 track (top, global route)
     - 0 markers
     - 50,587 (top, flow's design area)
     - 18,780 synthesized (top)
   * - `grade-scan-en-1 <grade-scan-en-1.rst>`_
     - 2026-12-23
     - f3e8c5e
     - grade laid out again with ``scan_en`` free in the flow and timed in shift; SIGNOFF PASS at both grade configurations (``--record``); timing-only runs on the old layout failed on ``scan_en``
     - +48.4 (top), +66.6 (bank), +51.6 (flat)
     - 0
     - +8.1 / +10.2 / +7.9 (FF)
     - 10 tracks (top), 121 tracks (bank), global route
     - 0 markers
     - 50,862 (top), 7,310 (bank), flow's design area
     - 19,384 (top), 7,098 (bank) synthesized
   * - `signoff-13 <signoff-13.rst>`_
     - 2026-12-23
     - 75d5471
     - release 1.2.1: one ``make signoff --release`` from an empty build, every step passed; SIGNOFF PASS at ``dir_bank``, ``fisher_dir``, ``dir_bank-eco1``, ``fisher_dir-eco2``, ``dir_bank-1ghz`` and ``fisher_dir-1ghz``, each as a release run
     - +100.9 (top), +73.0 (bank), +148.3 (ECO 2 top), +87.4 (ECO 2 flat); grade +48.4 (top), +66.6 (bank), +51.6 (flat)
     - 0
     - +9.6 / +10.0 / +6.7 / +6.7 (FF); grade +8.1 / +10.2 / +7.9 (FF)
     - not read
     - 0 markers
     - as eco2-signoff-1 and grade-scan-en-1
     - as eco2-signoff-1 and grade-scan-en-1
   * - `scan-en-hold-1 <scan-en-hold-1.rst>`_
     - 2026-12-23
     - 59e7fac
     - the hold of ``scan_en`` into the 93 ``pclk`` registers at FF in shift: 0 timed on the old constraints at the release, ECO 2 and grade tops, all 93 timed on the new ones; ``make signoff --record`` on the unchanged layouts, SIGNOFF PASS at every configuration
     - as signoff-13
     - 0
     - ``scan_en`` into ``pclk``: +60.6 (release top), +61.2 (ECO 2 top), +103.4 (grade top) (FF)
     - not read
     - 0 markers
     - as signoff-13
     - as signoff-13
   * - `signoff-14 <signoff-14.rst>`_
     - 2026-12-23
     - c6704ac
     - release 1.2.2: one ``make signoff --release`` from an empty build, every step passed; SIGNOFF PASS at all six configurations, each as a release run, with the hold of ``scan_en`` into the ``pclk`` registers timed at every top; final DEFs as signoff-13
     - +100.9 (top), +73.0 (bank), +148.3 (ECO 2 top), +87.4 (ECO 2 flat); grade +48.4 (top), +66.6 (bank), +51.6 (flat)
     - 0
     - +9.6 / +10.0 / +6.7 / +6.7 (FF); grade +8.1 / +10.2 / +7.9 (FF)
     - not read
     - 0 markers
     - as eco2-signoff-1 and grade-scan-en-1
     - as eco2-signoff-1 and grade-scan-en-1
