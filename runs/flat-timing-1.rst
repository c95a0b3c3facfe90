flat-timing-1: both levels timed flat
=====================================

The top's routed database (``build/fisher_dir/final.odb`` of top-route-1, as
it stood at 18:30) was linked with the four copies of the signed-off bank
(bank-signoff-2) and timed flat, one session a mode and corner, with
``make flat-timing``. The bank copies carry the bank's extracted
parasitics under their instances. The top's extraction by the sign-off
command fails on the router's shorts, so the top's parasitics were estimated
from its placement with ``flow/common/flat_estimate.tcl``, and every figure
here is an estimate for the top's nets.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS
     - +88.2
     - +35.9
   * - func FF
     - +359.5
     - +9.2
   * - shift SS
     - +944.8
     - +35.9
   * - shift FF
     - +1094.0
     - +9.2

Across the bank ports the worst setup into a bank is +103.1 ps (``scan_en``
into ``u_bank3``) and out of one +308.5 ps; the worst hold at FF is +45.5 ps
out of ``u_bank3`` and +64.1 ps into ``u_bank1``. Every copy is within a few
picoseconds of the others, so the one set of port budgets holds in all four
placements on these figures.

The target check (``make check-targets``, with the top's sign-off output of
top-signoff-1) then gave 10 passes and 2 failures:

.. code-block:: text

   FAIL port register clocks func SS: largest +38.2 ps at u_bank1 in inj_mask[21], at most 30 ps
   PASS port register clocks func FF: largest +24.0 ps at u_bank1 in inj_mask[21], at most 30 ps
   PASS sensor drop VDD: 0.11% (0.7 mV of 0.63 V at SS), at most 1.0%
   PASS sensor drop VSS: 0.30% (1.9 mV of 0.63 V at SS), at most 1.0%

The bank port registers arrive up to 38.2 ps apart from the top registers
on the same paths at SS, against the project's own 30 ps bound; timing
still closes with margin, but the top's tree does not yet balance the
bank's input registers as closely as planned. This stays open in the
pending list.

Not run: flat timing with the top's extracted parasitics, which waits for a
top that routes without shorts.
