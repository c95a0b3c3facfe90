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
