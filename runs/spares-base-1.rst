spares-base-1: the spare base at both levels, signed off
========================================================

Release 1.0.1's function and SDC files built again with spare groups at both
levels (``SPARES=1``, folder ``build/spares``), on 2026-12-22. The bank and
its checks are from commit c2fd8d1's flow files without the top's named
group point; the second top (below) is commit c2fd8d1 itself. The bank's
final DEF is ``17bc5b0b...`` in both builds.

Mix, reach and count
--------------------

A group is 37 cells: INVx1 x4, INVx2 x2, BUFx2, BUFx4, NAND2x1 x4, NOR2x1 x4,
AND2x2 x4, OR2x2 x4, XOR2x2 x4, AOI21x1 x3, AOI22x1, OAI21x1 x2, one SDFHx1
scan flop, and a TIELO and a TIEHI, named ``spare_g<N>_*``. Functions were
taken from the synthesized netlists' most used ones (bank: INV 890, XOR2 879,
AND2 760, XNOR2 459, NOR2 110, OR2 99, NAND2 30, OAI21 28, AOI21 11, AOI22 1;
top: INV 3690, AND2 607, NOR2 369, OR2 368, NAND2 177, AOI21 76, XNOR2 70,
OAI21 32, XOR2 12, AOI22 3; SDFHx1 the most used flop). Inputs take the tie
of least leakage from the kit's RVT TT Liberty (``scripts/spare_ties.py``,
generated ``flow/spares/ties.tcl``); outputs are open; the flop's clock is
the level's ``clk``, its SE ``scan_en``, its D tied low, and it is stitched
into the chains.

Reach: bank 24 um (a gate at 24 um adds about 66 ps at SS; the bank's
tenth-percentile endpoint slack is 165.6 ps, so two gate levels keep twice
the 25 ps margin), need 8 (WAYS); top 60 um, need 2 (tenth percentile
277.9 ps). Bank: 40 groups, 1,480 cells with ties (13.6% of its 10,907
placed standard cells, taps and fill excluded; the plan expected 2 to 4%,
and the share is high because the bank's logic strip is small against the
rule of eight spares within 24 um everywhere). Top: 23 groups in the second
build (22 in the first), 851 cells (2.5%).

Checks
------

.. code-block:: text

   dir_bank-spares     SIGNOFF PASS, 29 passed, setup +81.4 ps at SS (goal at least +48.0), hold +9.6 ps at FF   (--record)
   fisher_dir-spares   first top:  SIGNOFF PASS, setup +107.3 ps, hold +8.7 ps (--record)
                       second top: SIGNOFF PASS, 30 passed, setup +101.4 ps (goal at least +75.9), hold +9.4 ps (--record)
   flat timing         first top: func SS setup +86.1 ps, func FF hold +8.7 ps, shift SS/FF +413.0/+846.8 ps setup
   check_targets       first top: SLVT 5.9% top, 0.3% bank; sensor drop 0.16% / 0.04%; port register clocks
                       largest +17.1 ps at SS (arrivals top 357.4 to 366.2 ps), +12.4 ps at FF (205.2 to 216.4 ps)
   check_bumps         5 passed, 0 failed (bumps, M9 straps and feed points the release's)
   eqcheck             EQUIVALENT, routed bank and routed top against the RTL
   floorplan           bank 16 passed (utilization 68.1%, release 66.7%); top: first build FAIL (below), second 40 passed
   xcheck, scan        PASS at both levels (1,042 bank flops on 4 chains of 260 to 261)
   spread (bank)       PASS: worst group g5 the only server of 20 logic cells, 7 of 40 groups sole servers;
                       without g5 it fails (NAND2 10 cells, OR2 10, NOR2 3, AOI21 2 below 8); with one last NAND2
                       spare removed or used it fails; no spares, a missing LEF, an unparsed line fail
   spread (top)        PASS (first build), at least 4 of each function within 60 um
   handoff             build/handoff/spares, every file passed

What was tried and dropped
--------------------------

- A lattice alone left a few row points with too few groups within reach; a
  completion pass now adds groups where a row point has too few.
- Letting the SRAMs' clock copies take leaf clocks shared with spare flops
  cost the bank about 20 ps (WNS 67 to 45 ps in the flow); spare flops are
  now left out when the clock stage picks ungated leaves.
- First top: the spine slice between the two queue SRAMs (y 66.3 to
  71.4 um), which held two logic cells in the release, held none, so the
  top's floorplan check failed on the spine's cell-free stretch (16.6 um
  against 12 um). A group is now named at that gap (``spare_points``); the
  second top holds 15 cells in its emptiest spine slice and its widest
  stretch is 9.2 um.

Second top's own checks
-----------------------

.. code-block:: text

   flat timing     func SS setup +86.6 ps, hold +32.1 ps; func FF hold +9.4 ps; shift SS/FF setup +780.9/+1021.6 ps
   check_targets   SLVT 5.3% top, 0.3% bank; port register clocks largest 17.4 ps at SS (arrivals top 369.0 to
                   384.2 ps), 16.6 ps at FF (214.3 to 224.4 ps), at most 30 ps
   check_bumps     5 passed, 0 failed
   eqcheck         EQUIVALENT, routed bank and routed top against the RTL
   spread (top)    PASS: 851 spares in 23 groups (2.58% of 33,000 cells), worst group g22 the only server of 44 cells

The top's clock arrivals at its bank-port registers (369.0 to 384.2 ps at SS,
214.3 to 224.4 ps at FF) are ranges read from the target check, not the
mean arrival over all sinks that the release's 359.0 ps and 212.8 ps are;
that mean was not measured on the spare base.

The four-state and scan checks pass on the second top (XCHECK PASS; SCAN PASS,
24 chains, 11,049 flops). Not yet run on it: the hand-off
views. The pictures doc/images/dir_bank_spares.png and fisher_dir_spares.png
are from this build (make spares-images). ECO 1 by metal only on this base has not
started.
