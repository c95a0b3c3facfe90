grade-scan-en-1: the grade with scan_en timed in shift, laid out again
======================================================================

Until this run the grade held ``scan_en`` at 1 in its shift constraints and
at 0 in its functional ones, at both levels, so no mode timed the
``scan_en`` tree to the scan flops and clock gates, although the SDC
comments and design review row G1 said that shift did. The shift SDC files
now time ``scan_en`` as a signal, with no case analysis on it, at the top's
4,000 ps scan budget and at the bank's 4,300 ps (the top's budget plus
300 ps of its wire). All runs below are on 2026-12-23.

First try: the constraints alone, on the old layouts
----------------------------------------------------

``signoff run ... --only timing`` on the grade's layouts of signoff-12
(bank ``a3744e36...``, top rebuilt from the ECO 2 copy):

.. code-block:: text

   dir_bank-1ghz:  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
                   fail hold/shift/SS: -0.03002 ns, scan_en to stage2_sharers[11]$_DFF_P_/SE; 1 of 3624 endpoints
   fisher_dir-1ghz: fail setup/shift/SS: -4.6811 ns, scan_en to u_reset_apb.first_stage$_DFF_P_/SE; 93 endpoints
                   fail hold/shift/FF: -0.009192 ns, scan_en to u_egress.egr_message[1]$_SDFF_PP0_/SE; 67 endpoints

The flow had held ``scan_en`` at 0 too, so it neither buffered the bank's
port (the flow's port buffering skips an input under case analysis) nor
repaired hold on the paths from it, and at the top the paths from
``scan_en``, timed against ``clk``, into the ``pclk`` registers fell under
the 1,000 ps crossing bound with 4,000 ps of input delay.

Fix and second layout
---------------------

- The grade's functional SDC files hold ``scan_en`` at 0 at sign-off only
  (``SIGNOFF_MODE``, as the release's bank does), and give it an input delay
  of 0 ps in the flow, which stands for its shift timing. The flow then
  buffers the port and repairs hold on its paths without steering setup
  repair toward a path that never runs at speed.
- The top's shift SDC bounds the paths from ``scan_en`` into the ``pclk``
  registers by the 10 ns shift period (``set_max_delay -from [get_ports
  scan_en] -to [get_clocks pclk]``); ``scan_en`` is no crossing. Its hold
  into those registers stays under the crossings' hold false path, as in
  the release's functional mode.
- Flat timing reads each mode's constraints as sign-off does.

The grade was laid out again from synthesis (bank: the ECO 1 copy as
before; top: the ECO 2 copy) and signed off with ``--record``
(``make grade-signoff-dir_bank grade-signoff-fisher_dir
GRADE_SIGNOFF_FLAGS=--record``) on commit f3e8c5e. The bank's new DEF is
``4f21317a...``.

.. code-block:: text

   SIGNOFF PASS dir_bank-1ghz: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fisher_dir-1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup/shift/SS  4.9095 ns, scan_en to stage1_codeword[128]$_DFF_P_/SE            (bank)
   port_buffers    0 ports meet logic with no buffer or pad between                 (bank)
   worst setup 51.6 ps, worst hold 26.6 ps / worst setup 174.5 ps, worst hold 7.9 ps   (flat, func SS / FF)
   12 passed, 0 failed (targets); check_bumps: 5 passed; EQUIVALENT x 3; floorplans 16 and 40 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade of signoff-12
     - This run
   * - Bank setup at SS / hold at FF
     - +37.1 / +9.8 ps
     - +66.6 / +10.2 ps
   * - Top setup at SS / hold at FF
     - +87.8 / +9.3 ps
     - +48.4 / +8.1 ps
   * - Flat, func setup at SS / hold at FF
     - +52.3 / +9.3 ps
     - +51.6 / +7.9 ps
   * - Top's worst setup path
     - ``pt_w2e_in`` into ``u_pass_w2e.entry_stage``, three hold buffers
     - the same kind (bit 228), five hold buffers (167 ps)
   * - Bank port clock arrival, SS / FF
     - 20.0 / 14.6 ps
     - 21.0 / 14.8 ps
   * - Mutants, top / bank
     - 30 of 30 / 29 of 30
     - 30 of 30 / 29 of 30
   * - Lines and branches, top
     - 99.622 / 99.588%
     - 99.624 / 99.593%

The top lost 39 ps of setup at SS on the west pass-through inputs. Their
launch reference, the registers' mean clock arrival, is 398 ps at SS
against 356 ps before, and their hold repair now puts five buffers on the
worst bit against three. The cause of the later mean arrival was not
traced in this run; the path is met, and the flat timing over every bank
port is within 1 ps of signoff-12's. The top's worst hold path is a
pass-through input at FF, +8.1 ps.
