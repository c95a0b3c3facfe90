eco2-signoff-1: ECO 2's top laid out again and signed off at 800 MHz
====================================================================

ECO 2 (``eco/eco2-rtl.patch``) changes the transaction table at the top so
that finished transactions are taken in turn, from the number after the one
taken last. The top was laid out again from synthesis in ``build/eco2``
around the ECO 1 bank (``make eco2-final-fisher_dir``), with the release's
constraints, settings, grid and bumps and the pins of the release's routed
top, and signed off with ``--record`` (``make eco2-signoff-fisher_dir
SIGNOFF_FLAGS=--record``) on commit f694834 with the make changes of
c9147c8, on 2026-12-23. The bank is the ECO 1 bank as signed off at
``dir_bank-eco1`` (SIGNOFF PASS in the same session, DEF ``25d99a79...``).

The first sign-off run failed one item: the design check allows twelve
bench runs, and the ECO 2 description listed the completion-bound case as a
thirteenth. The case now runs after the backpressure test in the same run
(``+test=backpressure +completion_bound``), and the second run passed.

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)                 (first run)
   SIGNOFF PASS fisher_dir-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   mutants   100 % (at least 85), 30 of 30 caught; control 95 %, 19 of 20 caught
   coverage  lines 99.624 %, branches 99.593 %
   worst setup 87.4 ps, worst hold 23.1 ps      (flat, func SS)
   worst setup 385.0 ps, worst hold 6.7 ps      (flat, func FF)
   12 passed, 0 failed                          (targets)
   check_bumps: 5 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)                 (routed top against ECO 2's RTL)
   40 passed, 0 failed                          (top floorplan check)
   handoff_check: 17 files, 17 passed, 0 failed (build/handoff/eco2)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 top (signoff-12)
     - ECO 2 top
   * - Setup at SS, sign-off
     - +100.9 ps, ``scan_en`` into the APB registers
     - +148.3 ps, the same path (``command_wdata[13]``)
   * - Hold at FF, sign-off
     - +9.6 ps
     - +6.7 ps
   * - Flat timing, func SS setup / FF hold
     - +87.0 / +9.7 ps
     - +87.4 / +6.7 ps
   * - Flow's final setup / hold
     - +105.4 / +10.2 ps
     - +149.9 / +7.8 ps
   * - Design area (flow), utilization
     - 50,797 um2, 79%
     - 50,587 um2, 79%
   * - Synthesized cells
     - not read
     - 18,780
   * - Mutants, coverage
     - 30 of 30; 99.622 / 99.588%
     - 30 of 30; 99.624 / 99.593%

The completion-bound figures of the sign-off bench (after the backpressure
test, 1.25 ns): GrantM to core 7 41 cycles after the last acknowledgment,
the last probe answered Retry left the request queue 7 cycles after it, and
1,496 forwards completed in the stream. ``make eco2-bench-cases`` passed:
the case alone fails on the release's table at 1.25 and 1.0 ns with
"completion bound: PutM probe left the request queue" and passes with ECO 2.

Hold is 2.9 ps closer to zero than in the release. The worst hold path is
an APB input, ``apb_pwdata[23]`` into ``command_wdata[23]`` of the APB slave
(+6.7 ps at FF in both modes, +23.1 ps at SS), against the port's 0 ps
minimum input delay. It is met, and no hold margin was added, so the layout
stays the release's flow.
The picture is ``doc/images/fisher_dir_eco2.png`` (``make eco2-image``).
