top-place-1: first placement of the top
=======================================

The top of top-floorplan-1 (48.1 um band, bank outline 133.944 x 91.800 um)
was placed with ``flow/fisher_dir/place.tcl``. It meets setup with 52.6 ps to
spare and hold with 25.0 ps at SS, with ideal clocks and the bank's port
budgets in place of a placed bank. The worst paths are the scan inputs into
the banks, which have 200 ps between the 500 ps port budget and the bank's
700 ps input budget.

What was run
------------

The netlist of top-floorplan-1 (17,637 cells, 6,814 registers) was placed
roughly, its scan flops were stitched by place into seven ``clk`` chains
(16 to 22, 960 or 961 flops each) and one ``pclk`` chain (23, 91 flops), and
it was then placed for timing and routes, its ports buffered, repaired,
legalized and repaired for setup once more. A global route closed the run.
The scripts ran as ``place-fisher_dir`` runs them, for the reason given in
top-floorplan-1. Only the slow corner was loaded.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT share
     - Top area (um2)
     - Cells
   * - Synthesis (estimate)
     - -75.7
     - not given
     - not timed
     - not counted
     - 3,591 (cells)
     - 17,637
   * - Placement, ideal clocks
     - +52.6
     - 0
     - +25.0 (SS)
     - 2.6%
     - 4,809
     - 22,484

Top area is the top's cells, taps, queue SRAMs and sensor, without the banks.
Cells count standard cells and the seven macros, without taps. The synthesis
miss was on the sensor interface's interval counter, which placement repaired.

Worst paths after placement, by interface, from ``place_setup.rpt`` and a
report of the placed database:

.. list-table::
   :header-rows: 1

   * - Interface
     - Slack (ps)
     - Start
     - End
   * - Scan into the banks
     - +52.6
     - ``scan_en`` (port, 500 ps)
     - ``u_bank2/scan_en`` (550 ps setup)
   * - Register to register
     - +168.2
     - ``u_egress.egr_mask[36]``
     - ``u_egress.sent_count[5]`` (mask count)
   * - Steering into the banks
     - +250.4
     - ``u_steering.op_line[24]``
     - ``u_bank1/op_tag[9]``
   * - Bank results into the top
     - +704.2
     - ``u_bank3`` (400 ps clock-to-output)
     - ``u_results.result_valid[3]``
   * - Pass-through entry
     - +470.5
     - ``pt_e2w_in[172]`` (port, 650 ps)
     - ``u_pass_e2w.entry_stage[172]``
   * - Pass-through exit
     - +354.8
     - ``u_pass_w2e.data_out[65]``
     - ``pt_w2e_out[65]`` (port, 650 ps)
   * - Sensor capture
     - +747.9
     - ``u_sensor`` (350 ps clock-to-output)
     - ``u_sensor_if.sample_droop[7]``
   * - Crossing, bounded at 1,250 ps
     - +823.7
     - ``u_reset_core`` output
     - ``pclk`` reset synchronizer

The worst hold, +25.0 ps, is at the pass-through entry flops, whose inputs
have a minimum delay of 0. The global route is described in top-floorplan-1:
one overflowing edge at a south pin, the fullest routing cells at the egress
queue's pin edge, and nothing over 100% beside the sensor.

The make targets were then run as they stand, with a design description
written for the run (``DESIGN_fisher_dir`` on make's command line) and the
RTL of 15:01 (18,242 cells, 6,858 registers after synthesis):
``make BUILD=build/top/make BANK_VIEWS=build/top/bank_outline
check-floorplan-fisher_dir``. Setup was met by +38.6 ps and hold by +25.1 ps,
with 2 overflowing edges, and the floorplan check passed all 25 items (flat
utilization 52.2%).

Early sign-off
--------------

The project's design description did not exist yet, so the early sign-off
run used a configuration written for this run, with the committed constraints
of both modes and the outline views of the bank. On the placed DEF it passed
lock, placement (taps), constrained (19 items: every input and output has a
delay, every endpoint is constrained, every crossing is bounded) and
exceptions (17 exceptions, each with a reason and each matching paths). The
sdc check passed 19 of 21 items. Two things were needed for that:

- The specification's limits name only the ``req_``, ``ack_``, ``egr_``,
  ``pt_`` and ``apb_`` ports, in ``func``. The sdc check fails every other
  port that has a delay, driver or load (the scan ports, ``err_irq``, the
  clocks and resets, and every port in ``shift``). The configuration for this
  run added ``[[timing.port]]`` entries for them, with the budgets that the
  constraints use. The project's sign-off configuration needs the same
  entries.
- The derate item fails on the four banks, because the outline views are one
  file for every corner, which the check reads as a typical-only view. The
  bank's own views of every corner remove that.

Once the design description existed, ``make BUILD=build/top
BANK_VIEWS=build/top/bank_outline place-fisher_dir`` and the early run with
the project's sign-off configuration (``signoff run signoff/fisher_dir.toml
--early build/top/fisher_dir/place.def``) were repeated. The derate item then
passed on the bank's own views, and the sdc check failed its 8 port items
(input and output delay, driver and load, in both modes) for the missing
``[[timing.port]]`` entries alone. The run ends SIGNOFF FAIL until the
configuration has them.

Not run
-------

Clock tree, detailed routing, extraction, hold at FF, power and IR were not
run. Every figure rests on the bank's outline views and budgets, the typical
SRAM views and the sensor views written from its data sheet, so all are
estimates.
