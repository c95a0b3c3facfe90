scan-en-hold-1: the hold of scan_en into the pclk registers, before and after
=============================================================================

Until this run no mode timed the hold of ``scan_en`` into the APB domain's
scan flops and clock gates, at either top that ships (ECO 2's 800 MHz top
and the 1.0 GHz grade's top) or at release 1.0.1's top. All runs below are
on 2026-12-23, on the layouts that one ``make signoff SIGNOFF_RUN=signoff-14
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` rebuilt from an empty build folder
on commit 59e7fac (final DEFs of the release's bank and top ``50929a9f...``
and ``534679aa...``, as in signoff-13). No layout changed.

Why it was untimed
------------------

- ``scan_en`` had its input delays against ``clk`` only (``core_scan_inputs``
  in each top's SDC files), so every path from it into a ``pclk`` register
  launched from ``clk`` and fell under ``set_false_path -hold -from
  [get_clocks clk] -to [get_clocks pclk]``, which stands in both modes of
  both tops.
- The 800 MHz shift SDC held ``scan_en`` at 1 (``set_case_analysis``), so
  shift timed no path from it at all; its functional SDC timed it against
  ``clk`` only.
- The grade's shift SDC timed ``scan_en`` as a signal against ``clk`` only,
  and its functional SDC holds it at 0 at sign-off.

The check
---------

``flow/fisher_dir/scan_en_hold.tcl`` (``make scan-en-hold-fisher_dir``)
reads the routed top with sign-off's FF parasitics and one mode's
constraints, follows ``scan_en`` through buffers and inverters to every pin
that it reaches, sorts those by the clock port that reaches the cell's clock
pin through buffers, inverters and clock gates, and times the hold from
``scan_en`` into each ``pclk`` pin. It fails when a ``pclk`` pin has no
timed hold path, or when the structure cannot be traced. ``make
scan-en-hold-fisher_dir-case`` takes the two ``pclk`` delay lines of
``scan_en`` out of the shift SDC and must see the check fail. ``SCAN_EN_MODE``
and ``SCAN_EN_SDC`` select the mode and file for the runs on the old
constraints below, which were taken from commit 9373332 (release 1.2.1's
SDC files) into ``build/probe/old``.

Old constraints: no pin timed
-----------------------------

Each run found the same 93 ``pclk`` pins (91 scan flops, 2 clock gates) and
timed none of them:

.. code-block:: text

   release top, shift (case analysis 1):   pclk pins: 91 scan flops, 2 clock gates; 0 with a timed hold path from scan_en, 93 without
   release top, func (clk delay only):     pclk pins: 91 scan flops, 2 clock gates; 0 with a timed hold path from scan_en, 93 without
   ECO 2 top, shift (case analysis 1):     pclk pins: 91 scan flops, 2 clock gates; 0 with a timed hold path from scan_en, 93 without
   ECO 2 top, func (clk delay only):       pclk pins: 91 scan flops, 2 clock gates; 0 with a timed hold path from scan_en, 93 without
   grade top, shift (clk delay only):      pclk pins: 91 scan flops, 2 clock gates; 0 with a timed hold path from scan_en, 93 without
   grade top, func (case analysis 0):      pclk pins: 91 scan flops, 2 clock gates; 0 with a timed hold path from scan_en, 93 without

The head of the report of the release top in shift
(``build/fisher_dir/old_shift.rpt``; the others list the same pins):

.. code-block:: text

   mode shift, corner FF, constraints build/probe/old/fisher_dir_shift.sdc, parasitics build/top/signoff-top/parasitics/FF.spef
   scan_en reaches 4 pins of cells clocked by block dir_bank
   scan_en reaches 6853 pins of cells clocked by clk
   scan_en reaches 93 pins of cells clocked by pclk
   pclk pins: 91 scan flops, 2 clock gates; 0 with a timed hold path from scan_en, 93 without
   untimed u_regs.u_apb_slave.apb_prdata[0]$_DFF_P_/SE
   untimed u_regs.u_apb_slave.apb_prdata[10]$_DFF_P_/SE
   ...

ECO 2's top and the grade's reach 6885 ``clk`` pins, the same 93 ``pclk``
pins and the same 4 bank pins.

The change
----------

Both shift SDC files of the top (``constraints/fisher_dir_shift.sdc``, which
release 1.0.1's top and ECO 2's top share, and
``constraints/1ghz/fisher_dir_shift.sdc``):

- give ``scan_en`` its 4,000 ps scan budget against ``pclk`` as well, at the
  ``pclk`` mean arrival, minimum 0 (``set_input_delay ... -add_delay``), so
  that its paths into the ``pclk`` registers launch from ``pclk`` too and
  their hold is timed; the ``clk`` launch stays under the crossing's hold
  false path;
- bound every path from ``scan_en`` by the 10 ns shift period
  (``set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]``),
  since with both launches its paths into the registers of the other clock
  fall under the 1,250 ps (1,000 ps) crossing bounds. A first try that
  bounded only the paths to ``pclk`` failed setup in shift by 3.3 ns on the
  ``pclk`` launch into the ``clk`` registers; a ``-through [get_ports
  scan_en]`` form was reported by sign-off's exceptions check as matching no
  path;
- the 800 MHz shift SDC drops its case analysis on ``scan_en`` and lists it
  with the scan inputs, as the grade's does.

The functional SDC files are unchanged but for a comment in the grade's.
Flat timing and the hand-off SDC files are written from the same files.
Flat timing's interface table then met a port with two delays per limit and
stopped; it now takes the largest or smallest (commit 83d5f84).

New constraints: every pin timed
--------------------------------

.. code-block:: text

   release top, shift:  pclk pins: 91 scan flops, 2 clock gates; 93 with a timed hold path from scan_en, 0 without
                        worst hold 60.6 ps at u_regs.u_apb_slave.u_busy_sync.first_stage$_SDFF_PP0_/SE
   ECO 2 top, shift:    pclk pins: 91 scan flops, 2 clock gates; 93 with a timed hold path from scan_en, 0 without
                        worst hold 61.2 ps at u_regs.u_apb_slave.command_address[4]$_DFF_P_/SE
   grade top, shift:    pclk pins: 91 scan flops, 2 clock gates; 93 with a timed hold path from scan_en, 0 without
                        worst hold 103.4 ps at u_regs.u_apb_slave.apb_prdata[14]$_DFF_P_/SE
   each case without the pclk delays: 93 pclk pins have no timed hold path from scan_en in shift

The worst path at ECO 2's top (``build/eco2/fisher_dir/scan_en_hold.rpt``,
condensed: the launch clock's tree is summed into its first line, and the
capture clock's into the clock pin's):

.. code-block:: text

   Startpoint: scan_en (input port clocked by pclk)
   Endpoint: u_regs.u_apb_slave.command_address[4]$_DFF_P_
             (rising edge-triggered flip-flop clocked by pclk)
   Path Type: min
     Delay   Time   Description
      60.0   60.0 ^ u_regs.u_apb_slave.command_wdata[9]$_DFF_P_/CLK    (reference pin at the pclk mean arrival)
       0.0   60.0 v input external delay
       2.0   62.1 v scan_en (in)
      10.7   72.8 v rebuffer6644/Y (BUFx6f_ASAP7_75t_SL)
      19.2   92.0 v rebuffer5931/Y (BUFx6f_ASAP7_75t_SL)
      13.3  105.3 v rebuffer9171/Y (BUFx6f_ASAP7_75t_SL)
      24.6  129.9 v rebuffer6283/Y (BUFx3_ASAP7_75t_L)
      10.1  140.0 v u_regs.u_apb_slave.command_address[4]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
            140.0   data arrival time
      69.9   69.9 ^ u_regs.u_apb_slave.command_address[4]$_DFF_P_/CLK  (through u_command_gate's ICG)
       8.0   77.9   clock uncertainty
       0.8   78.8   library hold time
            78.8   data required time
            61.2   slack (MET)

At the release's top the worst path runs through five buffers of the
``scan_en`` tree to a synchronizer's first stage (142.3 ps arrival against
81.7 ps required), and at the grade's through seven, to a read-data flop
behind its clock gate (186.4 ps against 83.0 ps).

No repair was needed. The layout flow runs on the functional SDC, where
``scan_en`` is timed against ``clk`` only, so its hold repair covers the
paths into the ``clk`` registers and not those into the ``pclk``
registers; the ``pclk`` registers hold by the delay of the buffer tree that
the flow built for the ``clk`` side.

Sign-off with the new constraints
---------------------------------

The same ``make signoff`` ran every sign-off with ``--record``:

.. code-block:: text

   SIGNOFF PASS fisher_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fisher_dir-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS fisher_dir-1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup, hold, power and area figures equal signoff-13's. The exceptions'
reach and the timed endpoints changed, and ``runs/signoff.csv`` now holds:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13
     - This run
   * - ``fisher_dir`` excepted / timed endpoints
     - 518 / 37,288
     - 21,368 / 44,238
   * - ``fisher_dir-eco2`` excepted / timed endpoints
     - 518 / 37,448
     - 21,464 / 44,430
   * - ``fisher_dir-1ghz`` excepted / timed endpoints
     - 635 / (unchanged)
     - 21,302 / (unchanged)

The shift bound from ``scan_en`` reaches its ``SE`` pins in every mode and
corner counted, and the 800 MHz shift mode, without case analysis, now
times the capture paths on the 10 ns clocks. In the same run the flat
timing, the target checks and the integration tables of the release's top
and ECO 2's top failed on the flat-timing fault above, and passed when run
again after it (the grade's flat timing ran after the fix and passed).
Flat timing in shift now has ``scan_en`` into the banks as the worst setup
of the scan inputs (+5,093.7 ps at SS at the release top, against
+5,561.4 ps from ``scan_in`` before), with hold unchanged.
