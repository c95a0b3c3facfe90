rtl-freeze: areas at the RTL freeze
===================================

The RTL is frozen at commit 7ef6002. After it only simulation-only lines may
change (assertions under the synthesis guard), and each such change must
leave the synthesized netlists of both levels as they are. The changes made
on the way to the freeze each came from a failing test or check: the
cluster-format owner entry (testbench), the invalidation mask by a shift
(mutant flow), and the SRAM and issue-rule assertions that fired before
reset in gate-level runs from random starts.

Synthesized areas
-----------------

Both levels were synthesized with ``make synth-dir_bank synth-fisher_dir``
at SS, with the bank as a black box of its own views in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - SRAM area (um2)
     - Logic area (um2)
   * - ``dir_bank``
     - 6,812
     - 1,002
     - 5,969.0 (8 x 702.2, 1 x 351.1)
     - 852.9
   * - ``fisher_dir``, own logic
     - 18,328
     - 6,858
     - 550.4 (2 x 275.2), sensor 252.0
     - 3,200.8

The four banks and the top together hold 31,291 um2 after synthesis. At 52%
counted flat that asks for a core of 60,175 um2, a 1.2:1 rectangle of
268.7 x 223.9 um. The layout uses the placed areas instead, with scan flops,
hold buffers and taps included (7,158 um2 per bank and 4,809 um2 of top,
33,443 um2 in all), which give 277.8 x 231.5 um. The die is 277.992 x
231.660 um, so that two 133.944 um banks and a 10.104 um channel span it
(top-floorplan-1).

Planned sizes were 20,000 cells per bank and 15,000 of the top's own. The
bank came out at a third of its plan with eight ways, the most allowed, and
no logic was added to reach a size (bank-synth-1).
