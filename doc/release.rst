Fisher-DIR releases
===================

A release is the layout that one ``make signoff`` rebuilds from an empty
build folder and signs off at both levels. Each is named by the commit that
the run was made on. Since release 1.0 the RTL is frozen, and a change comes
as an ECO on the released database (see the implementation plan, After
release 1.0).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdicts
   * - 1.0
     - 3dfdbdf (layouts of the flow at df4a451)
     - signoff-1
     - SIGNOFF PASS at ``dir_bank`` and ``fisher_dir``; one own script
       failed (the top's floorplan check)
   * - 1.0.1
     - 8b2d643
     - signoff-2
     - SIGNOFF PASS at ``dir_bank`` and ``fisher_dir`` as release runs
       (``--release``); every own script passed
   * - 1.1 (ECO 1)
     - e74a837
     - signoff-3
     - release 1.0.1 rebuilt with SIGNOFF PASS at both levels; ECO 1
       SIGNOFF PASS at ``dir_bank-eco1`` (also as a release run) and SIGNOFF
       OPEN at ``fisher_dir-eco1`` on one ``tool:`` row (the top's frozen
       table); every own script passed
   * - 1.1.1
     - 92da091
     - signoff-4
     - the layouts of release 1.1, byte for byte; release 1.0.1 SIGNOFF PASS
       at both levels, also as release runs; ECO 1 as at release 1.1; every
       own script passed, now with the six- and seven-way runs, the order of
       the views by corner and the ECO stage's bad starts
   * - 1.1.2
     - 9c7a536
     - signoff-6
     - the layouts of release 1.1, byte for byte; SIGNOFF PASS at
       ``dir_bank``, ``fisher_dir``, ``dir_bank-eco1`` and
       ``fisher_dir-eco1``, each as a release run inside the one ``make
       signoff``; every own script passed; nothing pending
   * - 1.1.3
     - f9623ff
     - signoff-8
     - the layouts of release 1.1, byte for byte, with the top's GDS now
       written without dates; SIGNOFF PASS at all four configurations, each
       as a release run; every own script passed; 30 of 30 mutants caught
       at the top and 29 of 30 at the bank; nothing pending
   * - 1.2 (1.0 GHz grade)
     - 3777f42
     - signoff-12
     - release 1.0.1 and ECO 1 as at release 1.1.3, byte for byte, and the
       1.0 GHz grade; SIGNOFF PASS at all six configurations, each as a
       release run; every own script passed; the testbench's reference
       model changed (its state limit); nothing pending
   * - 1.2.1 (ECO 2, grade's ``scan_en``)
     - 75d5471
     - signoff-13
     - release 1.0.1 and the ECO 1 bank byte for byte; ECO 2's top laid out
       again around the ECO 1 bank; the grade laid out again with ECO 2 and
       ``scan_en`` timed in shift; SIGNOFF PASS at ``dir_bank``,
       ``fisher_dir``, ``dir_bank-eco1``, ``fisher_dir-eco2``,
       ``dir_bank-1ghz`` and ``fisher_dir-1ghz``, each as a release run;
       every own script passed; nothing pending
   * - 1.2.2 (``scan_en`` hold into ``pclk``)
     - c6704ac
     - signoff-14
     - the layouts of release 1.2.1, byte for byte; the hold of
       ``scan_en`` into the ``pclk`` registers timed in shift at every top;
       SIGNOFF PASS at all six configurations, each as a release run; every
       own script passed; nothing pending

State of the work
-----------------

Release 1.2.2 (commit c6704ac) is signed off. One ``make signoff
SIGNOFF_FLAGS=--release`` from an empty ``build/`` (signoff-14) rebuilt
release 1.0.1, the ECO 1 bank, ECO 2's top and the 1.0 GHz grade byte for
byte as signoff-13 laid them out, and ended with every step passed, with
SIGNOFF PASS at all six configurations as release runs. Shift now times
``scan_en`` against both clocks at every top, so its hold into the APB
domain's scan flops and clock gates is checked. The 800 MHz slice that ships is the ECO 1 bank with the ECO 2 top.
The released top of 1.0.1, and ECO 1's top built on it, take the
lowest-numbered finished transaction first and keep no completion bound:
they are rebuilt and signed off as the base of the ECOs and the reference
of the drop-in pins, but the completion-bound case fails on them (``make
eco2-bench-cases``), and ECO 1's top is no longer signed off by ``make
signoff``. The RTL is frozen at commit 7ef6002 (run rtl-freeze) and locked
since release 1.0; ECO 1 and ECO 2 are patches in ``eco/``.

.. list-table:: Sign-off by grade and level (signoff-14, commit c6704ac)
   :header-rows: 1

   * - Grade
     - Level
     - Verdict
     - Setup at SS / hold at FF
   * - 800 MHz, release 1.0.1 (base)
     - ``dir_bank``
     - SIGNOFF PASS, release run
     - +73.0 ps / +10.0 ps
   * -
     - ``fisher_dir``
     - SIGNOFF PASS, release run
     - +100.9 ps / +9.6 ps
   * - 800 MHz, ECO 1 bank and ECO 2 top (ships)
     - ``dir_bank-eco1``
     - SIGNOFF PASS, release run
     - +73.0 ps / +10.0 ps
   * -
     - ``fisher_dir-eco2``
     - SIGNOFF PASS, release run
     - +148.3 ps / +6.7 ps
   * -
     - both, flat (own script)
     - passed
     - +87.4 ps / +6.7 ps
   * - 1.0 GHz
     - ``dir_bank-1ghz``
     - SIGNOFF PASS, release run
     - +66.6 ps / +10.2 ps
   * -
     - ``fisher_dir-1ghz``
     - SIGNOFF PASS, release run
     - +48.4 ps / +8.1 ps
   * -
     - both, flat, and every own script
     - passed
     - +51.6 ps / +7.9 ps

ECO 2's figures were first measured on eco2-signoff-1 and the grade's on
grade-scan-en-1. Before release 1.2.1 the grade's figures came from grade-
signoff-1 (bank) and grade-signoff-2 (top and flat). The release's figures
were first measured on signoff-2 and ECO 1's on eco1-signoff-1.

Layout
~~~~~~

The top is a cross. A band across the width holds the top logic, the sensor
and the pass-through bus, a spine between the south banks holds the queue
SRAMs and the south pins, and a 10.968 um gap between the north banks holds
the APB slave. No top signal crosses a bank. The picture of the routed top
in the README is that of signoff-2, with the four bank copies merged, and
the bank alone is in ``doc/images/dir_bank.png`` (signoff-2). The final DEFs
of signoff-4, signoff-6, signoff-8, signoff-10, signoff-11, signoff-12,
signoff-13 and signoff-14 are byte for byte those of signoff-2, and
signoff-14's ECO 2 and grade DEFs are those of signoff-13. ECO 2's routed
top is in ``doc/images/fisher_dir_eco2.png`` (eco2-signoff-1), and the
grade's routed top and bank are in ``doc/images/fisher_dir_1ghz.png`` and
``doc/images/dir_bank_1ghz.png`` (grade-scan-en-1).

The cells of release 1.0.1 (signoff-2) against the first estimates of
20,000 in the bank, 15,000 at the top and 95,000 in the slice are 6,803,
18,649 and 45,831 after synthesis, and 9,071, 32,467 and 68,751 placed.

Closed
~~~~~~

- ECO 2 at the top. The transaction table takes finished transactions in
  turn, so a completion is written and its line unblocked or freed within
  140 cycles after its last acknowledgment (interface specification,
  Requests; derived in the implementation plan). The testbench's
  completion-bound case fails on the release's table and passes with the
  patch at 1.25 and 1.0 ns (``make eco2-bench-cases``, completion-bound-1),
  and it runs after the backpressure test in the sign-off bench of
  ``fisher_dir-eco2`` and ``fisher_dir-1ghz``. The top laid out again
  around the ECO 1 bank keeps the release's ports, pins, pin order and
  outline (``[frozen]``) and its bumps and M9 feed points (``make
  eco2-check-bumps``), and passes sign-off, flat timing, the target,
  equivalence, floorplan, four-state and scan checks and its hand-off views
  (eco2-signoff-1, signoff-13).
- The grade's ``scan_en`` is timed in shift at both levels, at the top's
  4,000 ps and the bank's 4,300 ps, with no case analysis on it; the flow
  buffers its port and repairs hold on its paths (grade-scan-en-1,
  signoff-13).
- The hold of ``scan_en`` into the 93 ``pclk`` scan flops and clock gates is
  timed in shift at every top: both shift SDC files give ``scan_en`` its
  4,000 ps against ``pclk`` as well as ``clk`` and bound every path from it
  by the 10 ns shift period, and the 800 MHz one holds it at no constant.
  Worst hold at FF is +60.6 ps at release 1.0.1's top, +61.2 ps at ECO 2's
  and +103.4 ps at the grade's; on the old constraints none of the 93 was
  timed in either mode. ``make scan-en-hold-fisher_dir``, ``make
  eco2-scan-en-hold`` and ``make grade-scan-en-hold`` check it on the routed
  tops, each with a case that takes the ``pclk`` delays out and must fail
  (scan-en-hold-1, signoff-14).
- The 1.0 GHz grade's constraints (``constraints/1ghz``), settings and make
  targets, with the release's SDC files and settings unchanged and its
  DEFs rebuilt byte for byte. The grade bank is signed off at 1.0 ns with
  +37.1 ps of setup (grade-signoff-1). The grade top meets 1.0 ns with
  +87.8 ps and passes every check, with its ``[frozen]``
  ports, pins, pin order and outline against the release's top, its bumps
  and M9 feed points equal to the release's (``make grade-check-bumps``),
  drop 1.28% against 1.9%, 8.5% SLVT at the top and 8.0% in the bank, and
  30 of 30 mutants caught (grade-signoff-2, and as release runs in
  signoff-12). Flat timing over all four bank
  placements at SS and FF in both modes, the target, floorplan, four-state,
  scan and view checks, and the grade's hand-off views all pass on the grade
  (grade-signoff-2, signoff-11). So do the project's own equivalence checks
  of the placed and the routed grade bank and of the routed grade top
  against the ECO 1 sources (signoff-11). The review findings G1 to G4 are
  covered in the Design review.
- The testbench's reference model keeps the states of a set that the
  port allows, and states that differ only in a free way's old tag, owner
  and holders once. Its limit of 16,384 states of one set is seven times
  the largest count measured in the recall run (2,232 over 2,000 draws),
  and ``make model-limit-cases`` in CI shows that a limit one below a run's
  count fails that run (model-states-1). The largest count in any run of
  signoff-12 was 360, in the grade top's gate-level recall run that had
  failed at the old limit of 256.
- The RTL of both levels, its specification and the testbench. The twelve
  testbench runs pass on both levels, with 99.6% of lines and 99.6% of
  branches covered at the top (98.8% and 98.9% at the bank), and 30 of 30
  mutants caught at the top and 29 of 30 at the bank (signoff-8). Until
  release 1.1.2 both levels caught 28 of 30 (signoff-2 to signoff-6). The
  errors run now flips pseudo-LRU words through a backdoor of the SRAM
  model and catches three mutants that no port sequence could reach.
- The bank partition, 122.04 x 91.8 um, and the top, 277.992 x 231.660 um,
  with static drop 0.38% in the bank and 1.03% at the top against 0.5% and
  2.0%, routing, DRC and LVS clean, and no signal crossing a bank
  (signoff-2, the same in signoff-4, signoff-6 and signoff-8).
- Flat timing of the top with its four bank copies, both levels extracted,
  and every own check. These are the target check, both floorplan checks
  (the spine's widest stretch without cells is now 10.314 um,
  top-floorplan-3), the four-state reset and scan shift checks of both
  routed netlists, and the hand-off views (``make handoff``).
- CI's early run of the top passes with the bank's outline views, which the
  SDC derates by 10% as views without a corner spread.
- ECO 1 at the bank. The change is a patch of a copy of the RTL, with its
  tests first (a counting run that fails on release 1.0.1), the scripted
  ECO stage on the routed bank (20 cells added, 16 removed, none moved, no
  clock wire changed), equivalence with the patched RTL, the bank's views
  within 2.66 ps of the release's, and flat timing again in all four
  placements (bank-eco-1, eco1-signoff-1, signoff-3, signoff-4, signoff-6,
  signoff-8). The ECO stage stops with its guard's message on eight bad
  starts, one for each guard but the antenna guard, which the kit's lack of
  antenna rules leaves unexercised (eco1-stage-cases-3).
- Equivalence of the routed levels with their RTL, by the project's own
  check, at both grades. It covers the routed bank, and the routed top with
  the four bank copies and the sensor as black boxes compared at their pins
  and ``scan_en`` held at 0. Its bad case, the top's netlist with two inputs
  of one bank copy swapped, is found not equivalent (``make
  eqcheck-fisher_dir``, ``eqcheck-fisher_dir-cases``,
  ``eqcheck-dir_bank-final``, top-eqcheck-1, signoff-11).
- ECO 1 at the top. The whole top database is kept, by the ``[frozen]``
  table against the released top (25 of 25 items), with the ECO bank's GDS,
  views and sign-off report (eco1-frozen-3, signoff-6, signoff-8).
- Six and seven ways. ``make bench-ways`` runs the twelve testbench runs at
  both widths from a patched copy of the testbench and its model, and all
  24 pass (bench-ways-1, and in signoff-4, signoff-6 and signoff-8). No
  layout or sign-off is made at either width.
- The timing views of the bank, the ECO bank, the top and the sensor are
  ordered by corner at every point of every delay table (``make
  view-corners``, signoff-4, signoff-6 and signoff-8), so no fast view
  carries slow delays.
- CI (``make test``) passes, 22 of 22 targets in about 8 minutes on commit
  c6704ac from a fresh clone with an empty home (``.ci/run``), with the
  function checks of the release's levels, of the ECO 1 bank and of ECO 2's
  top, the six- and seven-way runs and the bad cases of the view-order
  check, the GDS merge, the bump check and the reference model's state
  limit.

Open
~~~~

Nothing is pending (signoff-14). Release 1.3, the spare base, is deferred
and not shipped: its layouts were signed off at ``dir_bank-spares`` and
``fisher_dir-spares`` (spares-base-1), but they carry release 1.0.1's
transaction table without ECO 2, and the metal-only ECO on them was not
started. ``make signoff`` does not build them.

Known weaknesses
~~~~~~~~~~~~~~~~

None of these is a failure.

- Release 1.0.1's top and ECO 1's top keep no completion bound: under a
  full-rate stream of forwards to other lines a GetX completion waited 587
  cycles in the testbench (completion-bound-1). Only ECO 2's top and the
  grade's carry the mend.
- The testbench's reference model expects an unblock within 48 cycles of a
  transaction's last acknowledgment, where the specification now allows
  140, so a run that meets the bound but unblocks later than 48 cycles
  could be flagged. No sign-off run was flagged (signoff-14).
- The completion-bound case samples its line every 8 cycles and was seen to
  fail only on the release's table, not on a design with a late unblock but
  an early GrantM.
- ECO 2's top holds +6.7 ps of hold at FF on an APB input
  (``apb_pwdata[23]``), 2.9 ps less than the release's top.
- The grade top's west pass-through inputs keep +48.4 ps of setup at SS,
  39 ps less than before grade-scan-en-1, with five hold buffers on the
  worst bit; the later mean clock arrival behind it (398 ps against
  356 ps) was not traced.
- The layout flow times ``scan_en`` against ``clk`` only, so it repairs no
  hold into the ``pclk`` registers. Sign-off times that hold in shift, and
  it is met by the delay of the buffer tree that the flow built for the
  ``clk`` side (+60.6, +61.2 and +103.4 ps at the three tops,
  scan-en-hold-1).
- Hold at FF is about 10 ps on scan paths between leaves of the clock tree
  (+9.6 ps at the top and +10.0 ps at the bank in release 1.0.1).
- The clock arrival across a bank port is 26.0 ps against the project's own
  30 ps bound (signoff-2).
- In the 1.0 GHz grade the pass-through entries spend 127 of their 310 ps
  on hold buffers, and the bank's stage 1 keeps 37 ps at SS.
- The grade bank's port registers spread over 27 ps at SS, so the top aims
  them 10 ps early.
- The project's own equivalence check of the top runs with its guard
  against pulses on clocks and resets off, since the top has two clocks.
- The sign-off command's ``rtl`` check of the grade top rests 6 of its
  compare points on random cycles.
- The protocol models run cut down (three cores, the drain proof at one
  set).
- The SRAM and sensor views are typical or scaled estimates, so SRAM paths,
  power and IR drop are estimates.
- The four-state and scan checks run with zero-delay cells.
- DRC judges the windows that the command draws, not the whole die.
- The kit has no antenna rules, so no antenna check is made at any stage.
- The testbench's pseudo-LRU cases flip a word in all four banks at once
  while the slice is idle, and none makes a lookup two cycles after one
  that rewrites a bad word of its set, a case that the specification leaves
  unstated.
- The reference model's state limit is measured, not derived. A line draw
  of the recall run that needs more than 16,384 states of one set would
  fail the run, and the largest count grew with the draws sampled (720 over
  the first 100, 2,232 over 2,000). The model still branches on every way
  that a grant may have taken, since keeping a placement open would need a
  symbolic pseudo-LRU word (model-states-1).

Release 1.2.2
-------------

Release 1.2.2 mends a gap of the tops' constraints. ``make signoff
SIGNOFF_FLAGS=--release`` on commit c6704ac (runs/signoff-14.rst) ended
with every step passed, with SIGNOFF PASS at all six configurations as
release runs and every final DEF byte for byte that of signoff-13.

- ``scan_en`` had its input delays against ``clk`` only, so its paths into
  the ``pclk`` registers fell under the crossings' hold false path in every
  mode, and the 800 MHz shift SDC held it at 1: its hold into the APB
  domain's 91 scan flops and 2 clock gates was timed in no mode at any top.
  Both shift SDC files now give it the scan budget against ``pclk`` too and
  bound every path from it by the shift period, and the 800 MHz shift mode
  times it as a signal. No repair was needed (scan-en-hold-1). The
  functional SDC files are unchanged but for a comment.
- Flat timing reads a port with delays against two clocks.
- The integration notes give the status and interface slack of ECO 2's top
  with ECO 1's bank from their own runs, and the grade's tables are those of
  this run.

CI passed 22 of 22 targets on commit c6704ac. Not run or resting on
estimates: as for release 1.2.1 below.

Release 1.2.1
-------------

Release 1.2.1 mends a defect of the transaction table and one of the
grade's constraints. ``make signoff SIGNOFF_FLAGS=--release`` on commit
75d5471 (runs/signoff-13.rst) ended with every step passed, with SIGNOFF PASS
at all six configurations as release runs.

- ECO 2 (``eco/eco2-rtl.patch``): the table took the lowest-numbered
  finished transaction first, so under a full-rate stream of forwards to
  other lines a completion waited as long as the stream lasted (587 cycles
  in the testbench's case, completion-bound-1). It now takes them in turn,
  within the 140-cycle bound that the interface specification gives. The
  top was laid out again around the ECO 1 bank, as a drop-in part with the
  release's pins, outline and bumps (``fisher_dir-eco2``, eco2-signoff-1).
  The testbench's completion-bound case runs after the backpressure test in
  the ECO 2 and grade benches, and ``make eco2-bench-cases`` shows it
  failing on release 1.0.1's table.
- The grade's ``scan_en`` was timed in no mode: its shift SDC files held it
  at 1 and its functional ones at 0. Shift now times it with no case
  analysis at the top's 4,000 ps and the bank's 4,300 ps, and the flow
  leaves it free so that its port is buffered and its hold repaired. The
  grade was laid out again (grade-scan-en-1): the bank gains 29.5 ps of
  setup, and the top loses 39.4 ps on its west pass-through inputs, still
  met at +48.4 ps.
- The interface specification and the plan close the gaps of the ports,
  credits, ways, ``MAINT``, errors and throughput (bank-spread-1 measures
  933 requests per kilocycle with uniformly random banks), and the plan
  gains a table of the bank's ports.

Not run or resting on estimates: the spare base (release 1.3) is deferred
and carries no ECO 2; ECO 1's top is superseded and no longer signed off;
the SRAM and sensor views are estimates as before; the completion bound is
derived in the plan and checked by one directed case, not proved.

Release 1.2
-----------

Release 1.2 adds the 1.0 GHz grade: release 1.1's function (release 1.0.1
with ECO 1, from the copy of the sources that ECO 1 builds) implemented
again from synthesis with the core clock at 1.0 ns, as a drop-in part for
the chip's faster bin, with the ports, pins, pin layers and order, outlines,
bank placements and supply bumps of release 1.0.1. ``make signoff
SIGNOFF_FLAGS=--release`` on commit 3777f42 (runs/signoff-12.rst) rebuilt
release 1.0.1, ECO 1 and the grade from an empty build folder and ended with
every step passed, with SIGNOFF PASS at all six configurations as release
runs and every final DEF byte for byte that of signoff-11. Release 1.1.3's
function was signed off again in the same run, with the changed testbench.

Until this release the grade's top failed one gate-level run, the recall
run, on a limit of the testbench's reference model (256 states of one set),
which the released RTL also reached on other line draws (runs/signoff-11.rst,
runs/recall-limit-1.rst). The states that overflowed were placements of new
lines in ways freed by recalls whose unblocks raced the lookups, and every
one was distinct in what the ports can show (runs/model-states-1.rst). The
model now keeps states that differ only in a free way's old fields once,
reduces its state lists through keys, and keeps at most 16,384 states of one
set, seven times the largest count measured. Only the model and its six- and
seven-way patch changed. The recall run's stimulus and every other testbench
file did not.

What changes:

- The grade's constraints are in ``constraints/1ghz``: the release's SDC
  files with the core period at 1,000 ps, the bounds and bank port budgets
  that derive from it, ``scan_en`` held at 0 in the functional mode at both
  levels and ``scan_out``'s setup left to shift. The release's SDC files are
  unchanged.
- The layout scripts read a grade's constraints and its settings
  (``flow/dir_bank/settings_1ghz.tcl``, ``flow/fisher_dir/settings_1ghz.tcl``)
  when make sets ``GRADE``; without it they run as before and rebuild the
  release's DEFs byte for byte. The grade's settings add a setup repair
  margin (30 ps in the bank, 20 ps at the top), keep the release's west and
  east pins, and aim the banks' port registers 10 ps before the top's mean.
- ``make grade-TARGET`` runs a layout target for the grade in
  ``build/1ghz``, ``make signoff-1ghz`` signs it off with its own checks,
  ``make signoff`` runs it after ECO 1, and ``make handoff`` writes its
  views beside the others.
- The project's own equivalence check now also proves the routed bank and
  the routed top (the bank and the sensor as black boxes) against their
  RTL, at both grades, with a bad case for the top (runs/top-eqcheck-1.rst).
- The testbench's reference model: free ways' old fields cleared in the
  states kept, keyed reduction of the state lists, the limit at 16,384 with
  its measured counts beside it, a printed count in every run, and ``make
  model-limit-cases`` (in CI) and ``make model-states``.
- ``scripts/check_bumps.py`` compares a top's bumps and M9 feed points with
  the release's, and ``make check-bumps-cases`` in CI shows it failing on a
  moved bump column. Flat timing reads the mode's false paths on ports, and
  the integration notes have a section for the grade.

.. list-table:: The grade beside the release
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (signoff-12)
     - 1.0 GHz grade (signoff-12)
   * - ``dir_bank`` verdict, setup at SS / hold at FF
     - PASS, +73.0 / +10.0 ps
     - PASS, +37.1 / +9.8 ps
   * - ``fisher_dir`` verdict, setup at SS / hold at FF
     - PASS, +100.9 / +9.6 ps
     - PASS, +87.8 / +9.3 ps
   * - flat, setup at SS / hold at FF
     - +87.0 / +9.7 ps
     - +52.3 / +9.3 ps
   * - mean clock arrival at the top's registers, SS / FF
     - 359.0 / 212.8 ps
     - 333.9 / 193.7 ps
   * - power at SS, bank / top with its banks
     - 64.2 / 286.1 mW (800 MHz)
     - 80.0 / 355.7 mW (1.0 GHz)
   * - static drop, bank / top
     - 0.38% / 1.03%
     - 0.51% / 1.28%
   * - SLVT share, bank / top
     - 0.4% / 5.0%
     - 8.0% / 8.5%

Not run or resting on estimates: the SRAM and sensor views are typical or
scaled estimates, so every path through an SRAM, the power and the drop are
estimates at both clocks, and the grade's macro planning powers are the
release's scaled by 1.25. The project's own equivalence check of the top
runs with its guard against pulses on clocks and resets off (two clocks),
and the sign-off command's ``rtl`` check of the grade top rests 6 of its
compare points on random cycles. No layout is made at six or seven ways at
1.0 GHz. The reference model's limit is measured over seed sweeps, not
derived, and the grade's bench runs with the core clock at 1.25 ns, as the
release's does, except the power workload (runs/model-states-1.rst).

Release 1.1.3
-------------

Release 1.1.3 changes no RTL, constraint, limit or layout setting, and its
final DEFs are byte for byte those of releases 1.1 to 1.1.2. It makes the
testbench catch three mutants that earlier releases had argued away, states
the specification's rules for an uncorrectable pseudo-LRU word, and takes
the repeats out of the layout scripts. ``make signoff
SIGNOFF_FLAGS=--release`` on commit f9623ff, from an empty build folder in
the checkout beside the lock, ran all four configurations as release runs
and every own script, and ended with every step passed
(runs/signoff-8.rst). An earlier run on the layout scripts alone, stopped
during the top's sign-off, had already rebuilt the release's DEFs byte for
byte (runs/signoff-7.rst).

What changed:

- The errors run flips bits of pseudo-LRU words through a backdoor of the
  SRAM model, which every instance applies to its own array, so that the
  mutant check's flattened netlist takes it too. Double flips and triple
  flips past the code must read as zeros and count in ``ERR_LRU``, and
  single flips at every position in every state of the tree must be
  corrected without a count. The reference model reads each word through
  its code. The mutant check now catches 30 of 30 at the top and 29 of 30
  at the bank (28 of 30 at both before), and the same at ECO 1's levels
  (tb/README.rst, Pseudo-LRU backdoor).
- The specification says that every lookup that reads an uncorrectable
  pseudo-LRU word counts it, that a lookup writing an entry writes the tree
  bits that it used (zeros after such a read), and which syndromes make the
  word uncorrectable. The RTL already did so, and the new cases check it.
- The fill list, the walk from a port to its registers and the top's
  reading of the bank and sensor views are procedures shared by the layout
  scripts, and one GDS merge script serves the bank and the top. The top's
  GDS is written without dates, so that equal layouts give equal files.
  ``make merge-gds-cases`` (in CI) shows the merge failing on three kinds
  of bad input.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - signoff-8 (``make signoff`` with ``--release``)
   * - ``dir_bank``
     - SIGNOFF PASS, 28 passed
   * - ``fisher_dir``
     - SIGNOFF PASS, 30 passed
   * - ``dir_bank-eco1``
     - SIGNOFF PASS, 30 passed
   * - ``fisher_dir-eco1``
     - SIGNOFF PASS, 31 passed (``frozen`` 25 of 25)
   * - own scripts (flat timing, targets, floorplans, four-state reset, scan
       shift, six and seven ways, hand-off views, view order, ECO
       equivalence, ECO stage bad starts, view comparison, top kept), on the
       release and on ECO 1
     - all passed

The timing, drop and size figures are those of release 1.1
(runs/signoff-8.rst). Open at this release: nothing in the pending list.
What rests on estimates and the known weaknesses are those of release 1.1.2,
and the testbench's pseudo-LRU cases have limits of their own: they flip a
word in all four banks at once while the slice is idle, and no case makes a
lookup two cycles after one that rewrites a bad word of its set, which the
specification leaves unstated.

Release 1.1.2
-------------

Release 1.1.2 changes no RTL, constraint or limit, and its final DEFs
are byte for byte those of releases 1.1 and 1.1.1. It closes the last
pending row, so that ECO 1 is signed off at both levels, and gives the ECO
stage's last guards a bad case each. ``make signoff SIGNOFF_FLAGS=--release``
on commit 9c7a536, from an empty build folder in the checkout beside the
lock, on a machine that had replaced the previous one, ran all four
configurations as release runs and every own script, and ended with every
step passed (runs/signoff-6.rst). An earlier run on that machine, stopped
after the release's bank and top layouts, had already rebuilt both final
DEFs byte for byte (runs/signoff-5.rst).

What changed:

- The top's ``[frozen]`` table of ECO 1 starts from the released top as a
  database in the schema that the sign-off command reads, written from the
  release's routed DEF by OpenROAD (``flow/fisher_dir/start_db.tcl``). The
  command had refused the release's DEF, which the ECO's top DEF equals, and
  could not read the place-and-route tool's newer database. The table passed
  its 25 items (runs/eco1-frozen-3.rst), the ``tool:`` row
  ``fisher_dir-eco1:frozen`` is gone, and the pending list is empty.
- The ECO stage has a bad start for its router-marker guard
  (``blocked_pin``, a routing obstruction over a pin that the ECO routes
  to) and for its lookup of a register pin without a net (``open_pin``):
  eight cases in all (runs/eco1-stage-cases-3.rst). The router runs at most
  four iterations in the ECO stage, where the ECO's nets need two.
- The ECO stage no longer counts antenna violations in a kit without
  antenna rules, where the count was zero by construction; it logs that no
  antenna check was made.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - signoff-6 (``make signoff`` with ``--release``)
   * - ``dir_bank``
     - SIGNOFF PASS, 28 passed
   * - ``fisher_dir``
     - SIGNOFF PASS, 30 passed
   * - ``dir_bank-eco1``
     - SIGNOFF PASS, 30 passed
   * - ``fisher_dir-eco1``
     - SIGNOFF PASS, 31 passed (``frozen`` 25 of 25)
   * - own scripts (flat timing, targets, floorplans, four-state reset, scan
       shift, six and seven ways, hand-off views, view order, ECO
       equivalence, ECO stage bad starts, view comparison, top kept), on the
       release and on ECO 1
     - all passed

The figures are those of release 1.1 (runs/signoff-6.rst). Open at this
release: nothing in the pending list. What rests on estimates and the known
weaknesses are those of release 1.0.1 and 1.1, below, except that every
guard of the ECO stage but the antenna guard, which this kit's rules leave
unexercised, has now been seen to fail.

Release 1.1.1
-------------

Release 1.1.1 changes no RTL, layout script or constraint: its layouts are
byte for byte those of release 1.1. It closes the last row of the pending
list under which something failed, and adds two of the project's own checks.
``make signoff`` on commit 92da091, in a fresh checkout whose build folder
was empty, rebuilt release 1.0.1 and ECO 1 and ended with every step passed
(runs/signoff-4.rst). That checkout lay outside the project's folder, so
the command found no lock to compare there; the release runs below were made
from a checkout of the same commit beside the lock, on the same build
folder, and compared it.

What changed:

- ``make bench-ways`` runs the twelve testbench runs at six and seven ways
  from copies of the testbench and its model patched by ``tb/ways.patch``,
  and all 24 pass (runs/bench-ways-1.rst; tb/README.rst, Six and seven
  ways). The pending row ``bench-ways`` is gone. ``make test`` and ``make
  signoff`` run the target.
- ``make view-corners`` checks that every delay table of the bank's, the
  ECO bank's, the top's and the sensor's timing views is faster at TT than
  at SS and at FF than at TT, so that no fast view carries the slow
  corner's delays; ``make view-corners-cases`` shows it failing on the slow
  view given as the fast one.
- ``make eco1-stage-cases`` shows the ECO stage stopping, with the guard's
  own message, on four copies of the routed bank that it was not written
  for (runs/eco1-stage-cases-1.rst).
- The top's frozen table of ECO 1 was tried again with the sign-off command
  as installed, and refused in the same way (runs/eco1-frozen-2.rst); the
  ``tool:`` row stays.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - signoff-4 (``make signoff``)
     - Release run (``--release``)
   * - ``dir_bank``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``fisher_dir``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``dir_bank-eco1``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``fisher_dir-eco1``
     - SIGNOFF OPEN, on ``fisher_dir-eco1:frozen`` (a ``tool:`` row)
     - not run, since a release run admits nothing open
   * - own scripts (flat timing, targets, floorplans, four-state reset, scan
       shift, six and seven ways, hand-off views, view order, ECO
       equivalence, ECO stage bad starts, view comparison, top kept)
     - all passed
     -

The figures are those of release 1.1 (runs/signoff-4.rst).

Open at this release: ``fisher_dir-eco1:frozen``, as at release 1.1. The
weaknesses of release 1.1 stand, except that the ECO stage's structural
guards and its clock-wire guard have now been seen to fail; at this commit
the guards on ``update_active``, on free sites and on router markers after
the ECO had no bad case. The first two got one after the release
(runs/eco1-stage-cases-2.rst); the router's markers still have none.

Release 1.1
-----------

Release 1.1 is release 1.0.1 with ECO 1, which writes back every corrected
entry on every lookup (the interface specification, Errors, and the
implementation plan, After release 1.0). ``make signoff`` on commit e74a837,
from an empty build folder (runs/signoff-3.rst), rebuilt release 1.0.1 in
``build/`` and signed it off again, then applied ECO 1 in ``build/eco1`` and
signed off both levels of the ECO; every step passed, and
``signoff run --release`` then passed on the ECO bank's configuration.
``make`` still rebuilds release 1.0.1 exactly: the released RTL, benches and layout scripts are unchanged, and the
ECO's patches are applied only to the copy in ``build/eco1/src``.

What changed
~~~~~~~~~~~~

- The bank's RTL, as ``eco/eco1-rtl.patch``: the write-back mask leaves out
  only the way that a lookup updates, the updated way is ``stage2_write &&
  stage2_way`` in the write enable and the data select, and a write-back
  alone drives the SRAM write and address select. No register, port or pin
  is added.
- The tests, as ``eco/eco1-tests.patch`` and ``eco/eco1-unit.patch``: a
  counting run that fails on release 1.0.1 with 76 errors, a victim guard
  that fails on a patch taking the updated way from ``stage2_way`` alone,
  and the reference model of the patched specification.
- The bank's routed database, by the scripted stage
  ``flow/dir_bank/eco.tcl``: 20 cells added in free sites, 16 gates removed,
  no placed cell moved, 62 nets routed again (87 counted by sign-off with
  their neighbours), no clock wire changed. The ECO's netlist is proved
  equal to the patched RTL.
- The top's database is the release's; its GDS is merged again with the ECO
  bank.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - ECO 1
   * - bank setup at SS / hold at FF (ps)
     - +73.0 / +10.0
     - +73.0 / +10.0
   * - top setup at SS / hold at FF (ps)
     - +100.9 / +9.6
     - +100.9 / +9.6
   * - flat, all four placements, setup at SS / hold at FF (ps)
     - +87.0 / +9.7
     - +87.0 / +9.7
   * - bank cells placed
     - 9,071
     - 9,075 (20 added, 16 removed)
   * - bank views, largest difference of a port arc / of the clock insertion
     -
     - 2.66 ps / 0.01 ps (bound 2 ps or 1%, and 1 ps)
   * - mutants caught, bank / top
     - 28 of 30 / 28 of 30
     - 28 of 30 / 28 of 30

The runs are bank-eco-1 (the ECO stage), eco1-signoff-1 (the ECO's first
sign-off with its figures recorded) and signoff-3 (the release and the ECO
from an empty build folder).

Open at this release
~~~~~~~~~~~~~~~~~~~~

- ``fisher_dir-eco1:frozen``: the sign-off command refuses a ``[frozen]``
  table whose start equals the final layout, which is the case at the top of
  an ECO that changes only the bank. ``make eco1-check-top-kept`` stands in:
  both sign-off runs read the same top DEF and netlist, byte for byte. The
  top of ECO 1 is therefore SIGNOFF OPEN, not PASS, and a ``--release`` run
  of its configuration, which admits nothing open, cannot pass.
- Six and seven ways, as at release 1.0.1.

Known weaknesses of ECO 1: a three-bit error that SEC-DED takes for a single
one is now also written back, miscorrected, by lookups that write nothing;
the ECO stage checks that no clock wire changed but cannot hold the clock
nets against the router, so another change could fail it; the structural
guards of the ECO stage (an ambiguous query stops it) were never seen to
fail; and the counting test sees write-backs through ``ERR_CORRECTED``
only, since a second write-back of the same corrected word is invisible at
the ports.

Hand-off
~~~~~~~~

``make handoff-eco1`` (run by ``make signoff``) writes the ECO's views
beside the release's under ``build/handoff/eco1``: the bank's GDS, netlist
with its scan chains, Liberty and SPEF at SS, TT and FF, and the top's
merged GDS, each with its run and commit. The LEF, the SDC files and every
top view but the GDS are the release's (``doc/integration.rst``, ECO 1).

Release 1.0.1
-------------

Release 1.0.1 is the first release that is signed off as the specification
defines it: ``make signoff SIGNOFF_FLAGS=--release`` on commit 8b2d643, in a
checkout whose build folder was empty, gave SIGNOFF PASS at both levels
against the release bars, and every own script of the run passed
(runs/signoff-2.rst). The RTL, the bank's layout and the testbench are those
of release 1.0. What changed:

- The south port buffers and the queue SRAMs' tie cells now join the
  spine's placement regions, so the spine's foot holds cells across its
  width and the top's floorplan check passes (runs/top-floorplan-3.rst).
  The top was placed and routed again; its setup at SS rose from +96.8 to
  +100.9 ps and its hold at FF fell from +10.1 to +9.6 ps.
- The top's SDC doubles the derate on the banks when CI's early run reads
  their outline views, so that run passes without an open item.
- ``make bench-ways`` runs the slice testbench at six and seven ways,
  outside sign-off (tb/README.rst, Six and seven ways).

Tools
~~~~~

The tools and their versions are listed in ``tools/README.rst``, with the
step that each runs. The sign-off command is ``signoff`` 1.6d.

Checks and verdicts
~~~~~~~~~~~~~~~~~~~

All from signoff-2. A check marked N/A had nothing to judge, for the reason
given.

.. list-table::
   :header-rows: 1

   * - Check
     - ``dir_bank``
     - ``fisher_dir``
   * - lock, design, size, structure
     - PASS
     - PASS
   * - bench, coverage, mutants
     - PASS (98.8% lines, 98.3% branches, 28 of 30 and 19 of 20 mutants)
     - PASS (99.6% lines, 99.4% branches, 28 of 30 and 19 of 20 mutants)
   * - equiv, rtl, gatesim
     - PASS
     - PASS
   * - crossings
     - PASS
     - PASS
   * - placement, macros, grid, routing
     - PASS
     - PASS
   * - power, ir
     - PASS (0.38% drop, limit 0.5%)
     - PASS (1.03% drop, limit 2.0%)
   * - drc, lvs
     - PASS
     - PASS
   * - corners, parasitics, slack, clocks, electrical
     - PASS (+73.0 ps setup at SS, +10.0 ps hold at FF)
     - PASS (+100.9 ps setup at SS, +9.6 ps hold at FF)
   * - sdc, constrained, exceptions
     - PASS
     - PASS
   * - levels
     - N/A, no hardened block inside
     - PASS, on the bank's run of signoff-2
   * - goals
     - N/A, no goal has a bound
     - PASS (throughput, latency, pass-through, die area)
   * - record
     - PASS, against ``runs/signoff.csv``
     - PASS, against ``runs/signoff.csv``
   * - frozen, rebuilt, faults, antenna
     - N/A (no start database, no committed view, no planted fault, no
       antenna rules in the kit)
     - N/A (the same)
   * - flat timing, both levels (own)
     - \+87.0 ps setup at SS, +9.7 ps hold at FF, every bank port in all four copies
     -
   * - target check (own)
     - 12 of 12 (port-register clocks 26.0 ps against 30, sensor drop 0.16%
       and 0.04% against 1%, pass-through stages, SLVT share 0.4% and 5.0%)
     -
   * - floorplan check (own)
     - 16 of 16
     - 40 of 40
   * - four-state reset and scan shift (own)
     - PASS, 4 chains
     - PASS, 24 chains through the four bank copies
   * - hand-off views (own)
     - 41 of 41 files
     -

What was not run or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical-only timing views from the kit, so every path
  through them, their power and the IR drop that follows are estimates.
- The sensor's TT and FF views are scaled from its SS data-sheet figures.
- The protocol models run cut down: three cores, and the drain proof at one
  set (model/README.rst).
- The four-state reset and scan shift checks simulate the routed netlists
  with zero-delay cells.
- DRC judges the windows that the command draws (36 of 130 at the bank, 135
  of 672 at the top), not the whole die.
- The merged GDS holds no SRAM or sensor layout; those cells are empty.
- Six and seven ways are simulated by ``make bench-ways`` only, with 3 and
  2 of 12 runs failing; they are neither signed off nor laid out.

Known weaknesses
~~~~~~~~~~~~~~~~

- Hold at FF is +9.6 ps at the top and +10.0 ps at the bank, on scan paths
  whose flops hang on different leaves of the tree; the flow's margin does
  not see them at the top (runs/top-floorplan-3.rst).
- The clock arrival across a bank port is 26.0 ps against the project's own
  30 ps bound.
- The bank holds 0.4% SLVT cells, and its worst stage (+73.0 ps) passes
  through a syndrome summed with full adders (runs/signoff-2.rst).
- At six and seven ways the reference model keeps an injected error through
  the rewrite of an unblock, which the specification's Errors section says
  removes it, and the errors run's sequences assume eight ways
  (tb/README.rst, Six and seven ways).

What you receive
----------------

``make handoff`` builds the set below from the committed files and the routed
databases, under ``build/handoff``. Each file names in its header, or in the
manifest beside it, the run and the commit that made it.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``dir_bank``
     - GDS; LEF abstract (pins on M5, obstructions M1 to M6, VDD and VSS
       where the top's M7 straps cross the M6 straps); Liberty at SS, TT and
       FF, each written in a session of its own without driving cells;
       final netlist with its four scan chains and their table; SPEF at each
       corner; SDC of each mode at each corner
   * - ``fisher_dir``
     - GDS with the four bank copies merged; the same views as the bank, with
       24 scan chains through the bank copies
   * - ``thermal_droop_sensor``
     - LEF, Liberty at SS (from the data sheet) and at TT and FF (scaled
       estimates), simulation model

The RTL, the testbench and the specification are in the repository, and
``doc/integration.rst`` gives the per-partition budgets, the interface slack,
the sensor's supply drop and slack, and what the chip and the mesh must
provide.
