top-floorplan-3: cells at the spine's foot
==========================================

The top's floorplan check of signoff-1 found a stretch of the spine 13.608 um
wide without a cell, at x 122.040 um (the south-west bank's edge) from y 0 to
5.1 um, against its 12 um rule. The three earlier attempts (more logic in the
spine, a foot region for the south port registers, regions narrowed to their
rows) had all kept the region boxes as they were drawn and changed what went
into them.

Cause
-----

The placed DEF of signoff-1 was read cell by cell over the spine. The foot
region (``spine_foot``, x 122.040 to 155.952 um, y 0 to 10.8 um) already
spans the spine between the banks, and the south pins are spread over the
same width in name order (acknowledgments from x 122.27 um, then the egress
mask and message, requests from x 140.4 um, scan pins from x 146.5 um).
Below y 5.1 um the west half held only taps, and the port buffers of those
pins stood in a strip just above the region:

.. code-block:: text

   port buffers (input*, output*) between the banks, rows at y (um): count
   10.80: 68   11.07: 60   11.34: 49   11.61: 19   11.88: 4

   ack_data[0] pin at x 122.364, y 0   ->  input10082 at (123.552, 10.800)
   egr_mask[0] pin at x 127.356, y 0   ->  output10796 at (126.846, 10.800)

``buffer_ports`` and the tie repair run in the placement stage, after the
floorplan has made the region groups, so their cells belong to no group. The
detailed placer keeps a cell of no group out of every region box, so each
port buffer stood on the first row above the foot region, and the
acknowledgment and mask registers inside the region followed their logic up
toward the band. Nothing was left to stand by the pins in the foot's
south-west corner. The same fence acted between the queue SRAMs: the 142 tie
cells of their mask pins, one for each pin, stood in rows below the SRAMs
instead of beside the pins, and the slice from y 56.1 to 61.2 um held one
repair buffer at placement and none after routing.

Fix
---

The placement script (``flow/fisher_dir/place.tcl``) now puts every buffer
on a south port net into the foot's group, and every tie cell that drives a
queue SRAM pin into the spine's group, right after ``repair_design`` and
before the first legalization. No box, pin or rule changed. The floorplan
check's bad case still fails on its planted stretch
(``make test-check-floorplan-fisher_dir``).

Result
------

Figures of the layout flow at SS with 5% OCV, hold at FF after the clock
tree; the check reads the placed DEF, as ``make signoff`` runs it, and was
also run on the routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - top-floorplan-3
   * - widest stretch without cells, placed
     - 13.608 um (x 122.040, y 0 to 5.1)
     - 10.314 um (x 136.998, y 66.3 to 71.4)
   * - widest stretch without cells, routed
     - not measured
     - 10.314 um (same slice)
   * - logic cells below y 5.1 um, all / west of x 135.6 um (placed)
     - 29 / 0
     - 304 / 73
   * - logic cells from y 56.1 to 61.2 um (placed)
     - 1
     - 22
   * - setup at placement (flow)
     - +169.7 ps
     - +200.4 ps
   * - global route, congested gcells before / after repair
     - 1 / 6
     - 2 / 2
   * - router markers
     - 0
     - 0
   * - setup / hold, final (flow)
     - +102.2 / +10.0 ps
     - +105.4 / +10.2 ps

On the routed DEF the check's two utilization rules fail (81.7% of the area
outside the banks, 69.3% flat), because fill and decap cells then cover
every row; those rules are written for the placed database and are judged
there.

Sign-off (top-signoff-6)
------------------------

The routed top then went through the whole sign-off with
``signoff run signoff/fisher_dir.toml --record --out build/top/signoff-top -j 4``
on the bank of signoff-1, and the run wrote the top's figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS fisher_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5
     - top-signoff-6
   * - setup at SS / hold at FF (ps)
     - +96.8 / +10.1
     - +100.9 / +9.6
   * - static drop, worst rail (limit 2.0%)
     - 1.03%
     - 1.03%
   * - clock slew at TT, worst (limit 60 ps)
     - 28.8 ps
     - 38.0 ps
   * - cell area (um2)
     - 5,003.6
     - 5,086.3
   * - wire length (um)
     - 491,845
     - 489,164
   * - power at the workload (mW)
     - 286.1
     - 286.1

Hold at FF is 0.5 ps below top-signoff-5's. The worst hold path is a scan
path in functional mode, from ``u_txn_table.g_entry[23].stored[42]`` (QN) to
the scan input of ``u_txn_table.g_entry[8].stored[15]``, whose clocks come
through two leaves of the tree 30 ps apart, with 15.7 ps of reconvergence
credit. The flow's own figure on that layout is +10.2 ps, so its hold repair
at a 10 ps margin does not see the path. One run with the flow's hold margin
at 12 ps gave +8.7 ps at sign-off (``--only slack``), not better, and was not
kept: both margins leave the transaction table's chains to the tree's spread
between leaves, which the margin does not control. Sign-off's hold limit is
0 ps.
