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
