bank-drc-1: the SRAM grid's vias in the top's DRC
=================================================

The top's sign-off (top-signoff-3) found 132 markers of M4.W.3 inside the
bank copies, where the bank's own run (bank-signoff-2) passes DRC. They are
the M4 bottoms of the vias that the bank's SRAM grid drops onto the SRAMs'
supply rails. The grid's M5 straps now lie wholly on the rails and clear of
the SRAMs' signal pins. Judged as the top sees it, the fixed bank has no
marker left.

Cause
-----

The kit's abstracts of fakeram_256x64 and fakeram7_256x32 draw VDD and VSS
as horizontal M4 rails 0.096 um tall, from x = 0.048 um to 16.672 um (to
8.312 um on the LRU SRAM), and every signal pin at x = 0 to 0.024 um. The SRAM
grid of ``flow/dir_bank/pdn.tcl`` put pairs of 0.504 um M5 straps at a 5.4 um
pitch from 0.3 um. The fourth VSS strap of each way, centred 16.5 um from the
way's origin, hung 0.08 um past the rails' ends, so each of its vias had an
M4 bottom of only 0.424 x 0.096 um. The bank of bank-signoff-2 held 440 of
these (VIA45_1_7_58_58), 110 at each of x = 17.540, 48.266, 67.166 and
97.892 um. The first strap of every SRAM lay flush with the rails' start,
0.024 um from the signal pins.

In the top's GDS the SRAMs are empty cells inside the bank, so these via
bottoms stand alone. The deck flags each vertical edge of an M4 shape
narrower than 0.481 um whose length is an even multiple of 0.024 um (M4.W.3,
"M4 vertical width may not be an even integer multiple of its minimum
width"), which catches both ends of every 0.424 um piece. M4.S.2 (40 nm
horizontal spacing) catches a via bottom 0.024 um from the router's wire on
a pin. Every M4.W.3 marker of top-signoff-3 maps to such an end once the
copy's orientation is undone, for example:

.. list-table::
   :header-rows: 1

   * - Top marker (um)
     - Copy
     - In the bank (um)
     - Place
   * - (260.664, 86.832 to 86.928)
     - u_bank1, MY
     - (17.328, 86.832 to 86.928)
     - way 4, VSS rail 41.472 um up
   * - (17.328, 144.732 to 144.828)
     - u_bank2, MX
     - (17.328, 86.832 to 86.928)
     - way 4, same rail
   * - (211.038, 86.832 to 86.928)
     - u_bank1, MY
     - (66.954, 86.832 to 86.928)
     - way 6, same rail
   * - (17.328, 33.648 to 33.744)
     - u_bank0, R0
     - (17.328, 33.648 to 33.744)
     - way 0, VSS rail 31.488 um up

The copies held 52, 28, 28 and 24 of the 132. Of the top's 106 M4.S.2
markers, 60 lie inside the copies too, at the pin-side ends of the rails
(x = 17.752, 31.830, 67.378 and 81.456 um in the bank), and 46 in the band.

The bank's own run draws each SRAM as its LEF pins. It did judge windows
that hold these vias (its window 0 holds the piece from x = 66.954 to
67.378 um at y = 46.896 um), but there the piece lies on the 16.624 um rail
of the abstract, and no rule fires. Sampling therefore was not the cause,
and no choice of windows makes the bank's own run show this class. Nor are
the shapes forced by the abstract. It fixes only the rails' 0.096 um height
and their 0.024 um gap to the pins, and the grid script chose where the
straps cross the rails. A via bottom of 0.504 um that keeps 0.04 um from the
pins passes both rules, whether the SRAM is drawn or not.

Fix
---

The SRAM grid's straps now go at a 5.136 um pitch from 0.348 um. The eight
straps of a way lie from 0.096 to 16.584 um, and the LRU SRAM's four from
0.096 to 6.312 um. Every via bottom on a rail is then 0.504 x 0.096 um and at
least 0.072 um from the signal pins. Each way also gets its fourth VDD strap,
which the old pitch left out, so the rails hold 3,740 vias against 3,300. A
first try at 5.136 um from 0.3 um removed the short pieces but kept the first
straps flush with the pin-side ends, and left 82 markers of M4.S.2.

Runs
----

Both builds took the same copy of the working tree, with the bank 122.04 um
wide, and differ only in the SRAM grid. The grid moves the bank's pins along
the north edge as well, because the pins keep clear of the M5 straps.

.. code-block:: text

   make BUILD=build/drchelp/before final-dir_bank THREADS=4   (grid of 9878ef9)
   make BUILD=build/drchelp final-dir_bank THREADS=4          (grid fixed)
   signoff run build/drchelp/dir_bank.toml -D bank=BUILD/dir_bank --only drc -j 4 --out ...
   signoff run build/drchelp/dir_bank_empty_srams.toml -D bank=BUILD/dir_bank --only drc -j 4 --out ...

``dir_bank.toml`` there is the bank's configuration with its files under
the build. ``dir_bank_empty_srams.toml`` also names a GDS of two empty cells
for the SRAM masters, so that the bank is judged as the top judges its
copies. It serves diagnosis only and is no sign-off configuration. The
default draw took 36 of the bank's 130 windows, 33 of them the same in both
builds, and 364 of the 398 markers before the fix lie in those 33.

.. code-block:: text

   before, SRAMs as empty cells
   FAIL  drc          3 of 5 items passed, 276 s
           fail rule/M4.S.2: 138 of 'Min. horizontal spacing between M4 : 40nm' at (67.38, 45.42) in dir_bank, ...
           fail rule/M4.W.3: 260 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (66.95, 45.41) in dir_bank, ...

   after, SRAMs as empty cells
   PASS  drc          3 of 3 items passed, 244 s

The first try was built from an earlier copy of the floorplan, with the
bank's pins in another place, and gave:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 222 s
           fail rule/M4.S.2: 82 of 'Min. horizontal spacing between M4 : 40nm' at (81.46, 81.47) in dir_bank, ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - SRAM straps
     - Short via bottoms
     - Vias within 0.04 um of a pin
     - drc, own configuration
     - drc, SRAMs empty
     - Setup, hold (ps)
   * - before
     - 5.4 um from 0.3 um
     - 440
     - 495
     - pass, 0
     - 260 M4.W.3, 138 M4.S.2
     - +88.0, +8.0
   * - first try
     - 5.136 um from 0.3 um
     - 0
     - 275
     - pass, 0
     - 82 M4.S.2
     - not run
   * - after
     - 5.136 um from 0.348 um
     - 0
     - 0
     - pass, 0
     - pass, 0 (also with --seed 1 and 2)
     - +58.3, +10.8

The via counts come from the routed DEF and cover all nine SRAMs. Setup is
at SS and hold at FF, from sign-off's slack check. Placement, macros, grid,
routing and lvs pass on both builds.

Not checked
-----------

- The top was not rebuilt with the fixed bank, so its DRC of the copies was
  not rerun. top-signoff-3 used the 133.944 um bank.
- IR drop was not rerun on either build.
- No draw took the pin edge of ways 0 and 4 (x = 9.39 to 18.78 um). Its
  straps sit as on ways 2 and 6, which have the same orientation and were
  judged, and the via counts cover it.
- The configuration has no setting that chooses DRC windows, and
  ``--seed`` on the command line is the only way to draw others.
- Setup slack fell from +88.0 to +58.3 ps. The worst path moved from way 3
  to way 5 (read data to the stage-1 registers in both), and the change was
  not traced to the grid.
