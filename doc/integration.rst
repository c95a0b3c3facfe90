Fisher-DIR integration notes
============================

Fisher-DIR is delivered as a hardened top, ``fisher_dir``, that contains four
placed copies of the hardened bank ``dir_bank``. You integrate it as one
macro per slice, 32 slices per processor. These notes give what the chip and
the mesh must provide around it; the ports themselves are specified in the
Fisher-DIR interface specification.

Clocks and resets
-----------------

Drive ``clk`` from the core clock tree at 800 MHz and ``pclk`` from the APB
clock at 100 MHz. The two are asynchronous, and the slice synchronizes
everything that crosses between them. Both reset inputs are asynchronous at
the pins and synchronized inside. Hold each reset low for at least 40 ns.

Assert ``rst_n`` only together with the caches of the cores that the slice
tracks and with the mesh's port logic toward the slice, because the slice
forgets every line and transaction. Assert both resets when the part leaves
scan shift. ``presetn`` may be asserted alone at any time, and the directory
keeps running through it.

Mesh port logic
---------------

The mesh side of the south ports must keep these rules, which the slice
relies on and does not check:

- Every credit counter starts at zero after ``rst_n``, and nothing is sent
  without a credit.
- Egress credits are returned only after the first ``req_credit`` pulse that
  follows reset. Credits returned earlier are ignored by the slice and are
  lost to the mesh.
- Messages from the slice to one core are delivered in the order sent.
- Cores answer messages by the rules for the cores in the interface
  specification, section "Protocol". In particular, a requester acknowledges
  data brought by a forward, and an owner writes its data back before it
  acknowledges an invalidation.

Software
--------

An uncorrectable directory entry raises ``err_irq`` and is recorded in
``ERR_LAST``. To free it, flush every line that maps to the recorded set from
all caches, then write the way to ``MAINT``. A ``MAINT`` write waits until the
bank has taken it, also during the bank's sweep after reset.

Physical integration
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - rectangle, width to height 1.2:1 (figures in the run records)
   * - signal layers
     - M1 to M7; south and north pins on M7, west and east pins on M4 and M6
   * - power
     - VDD and VSS on M8 and M9, fed from bumps on 40 um grids per rail,
       offset by 20 um
   * - sensor
     - within 30 um of the slice's centre, with a 4 um halo; keep signal
       routing off it below M7 if you route over the slice
   * - IR drop
     - 2.0% in the top and 0.5% in each bank, and 1% at the sensor's pins

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the LEF abstract, Liberty
at SS, TT and FF, the netlist, the SPEF at each corner and the SDC of each
mode, under ``build/handoff``. The SRAM timing in these views rests on the
kit's typical-only SRAM models and is an estimate.
