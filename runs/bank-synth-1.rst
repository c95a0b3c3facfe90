bank-synth-1: first synthesis of the bank
=========================================

The bank was synthesized at WAYS = 8, 7 and 6 to choose the number of ways.
The specification plans about 20,000 cells for each bank and allows 6 to 8
ways. Every count is far below that figure, and 8 ways comes nearest, so
WAYS stays at its default of 8. No logic is added to reach the planned size.

The runs used the bank's RTL as of 2026-12-20 14:58 and its design
description (``designs/dir_bank.json``). The command was
``make synth-dir_bank``, with ``PARAMETERS_dir_bank=WAYS=7`` or ``WAYS=6``
and a build folder of their own for the smaller banks. The RTL was still
being edited, so these counts move with it.

.. list-table::
   :header-rows: 1

   * - WAYS
     - Cells
     - Registers
     - Area (um2)
     - Estimated WNS (ps)
   * - 8
     - 6,836
     - 1,002
     - 6,829
     - -51.8
   * - 7
     - 6,590
     - 922
     - 6,077
     - -30.5
   * - 6
     - 5,744
     - 842
     - 5,272
     - -69.1

Area includes the SRAMs: 8 ways of 702 um2 and the LRU SRAM of 344 um2
leave about 870 um2 of logic at WAYS = 8. Cells include the 9 SRAMs and the
3 clock gates. The slack is the synthesis estimate with ideal clocks and
the port budgets (inputs at 700 ps, outputs due 400 ps after the clock).
The latest estimated path runs from the read data of way 0 to
``stage1_others_forward[0]``, through correction and match.

The flow then sizes the bank from this area. At 64% the area alone asks
for a core 121.2 um wide, and the two rows of four ways, the 14 um inner
channel and the LRU SRAM ask for 121.7 um, which sets the width. The
floorplan and the check of the utilization use that width (see
bank-place-1).

Not checked here: the estimate is not a timing of the layout.
