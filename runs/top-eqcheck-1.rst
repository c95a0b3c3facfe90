top-eqcheck-1: the routed top and bank proved equal to their RTL
================================================================

Until this run the project's own equivalence check covered the bank alone,
and the top's equivalence with its RTL rested on the sign-off command's
``rtl`` check. ``make eqcheck-fisher_dir`` now proves the routed top's
netlist against the RTL with the four bank copies and the sensor as black
boxes, compared at their pins, and ``make eqcheck-fisher_dir-cases`` is its
bad case. Both ran on 2026-12-22 with the scripts of commit 47d7074 on the
routed tops of signoff-10 (release top ``534679aa...``, grade top
``2bd2f71e...``), with the final DEFs taken as they were (``make -o``), at
four threads. The tools and their settings are in ``tools/``.

Commands
--------

.. code-block:: text

   make -o build/fisher_dir/final.def -o build/dir_bank/place.def \
        eqcheck-fisher_dir eqcheck-fisher_dir-cases eqcheck-dir_bank
   make GRADE=1ghz BUILD=build/1ghz DESIGN_dir_bank=build/eco1/src/designs/dir_bank.json \
        DESIGN_fisher_dir=build/eco1/src/design.json BANK_VIEWS=build/1ghz/dir_bank/views \
        RELEASE_TOP_DEF=build/fisher_dir/final.def -o build/1ghz/fisher_dir/final.def \
        eqcheck-fisher_dir eqcheck-fisher_dir-cases

The grade's run takes the ECO 1 copy of the sources, as ``make
grade-eqcheck`` does.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Reference
     - Verdict
     - Time
   * - Grade top, routed (``final_noscan.v``)
     - ECO 1 sources
     - EQUIVALENT (exit 0)
     - about 15 s
   * - Grade top, ``u_bank0.op_valid`` and ``.inj_arm`` swapped
     - ECO 1 sources
     - NOT-EQUIVALENT (exit 1)
     - about 45 s
   * - Release top, routed
     - release RTL
     - EQUIVALENT (exit 0)
     - about 15 s
   * - Release top, the same two pins swapped
     - release RTL
     - NOT-EQUIVALENT (exit 1)
     - about 65 s
   * - Release bank, placed (the changed job file)
     - release RTL
     - EQUIVALENT (exit 0)
     - a few seconds
   * - Release bank, routed (``make eqcheck-dir_bank-final``, commit
       4308376)
     - release RTL
     - EQUIVALENT (exit 0), 15,458 fill, decap and tap cells dropped
     - about 10 s

The passing verdicts read: mode ``replace``, registers free (not paired one
to one), ``scan_en`` held at 0, ``control_rule: off`` (two clocks, ``clk``
and ``pclk``: glitches on clocks and resets and the crossings between the
clocks are not checked here), tap cells ignored, seven boxes compared at
their pins alone (four banks, the sensor, two queue SRAMs), and 60,446
instances dropped in the candidate. The netlist holds 60,446 fill, decap and
tap cells (counted by cell name), so nothing else was dropped. The
reference's findings name one ``x`` constant in ``fisher_dir`` and the
scan outputs left out; the job keeps ``golden_x: free``, so the netlist had
to agree whatever that ``x`` holds.

The bad cases ended with the checker's own verdict, 4,467 differing points
beginning at ``u_bank0.op_valid``, and the swapped net among the suspects.

First attempt
-------------

A first job, written by hand before the make target, gave no answer:
INCONCLUSIVE (exit 2) after 631 s on all cores, with "ladder left out: no
stage is read". The synthesis stages that guide the checker instantiate the
bank and the sensor without defining them, so the checker could read none
of them. The recipe now adds the black boxes' port lists to its copy of the
stages; with that the same netlist was proved in about 12 s. The thread
count is now pinned in the job (``THREADS``).

Not covered
-----------

The top's check proves the top's own logic between its ports and the boxes'
pins; the banks' insides are covered by the bank's checks (placed and
routed bank, and the ECO bank at its final stage). The grade's routed bank
was not checked in this run; its check first runs in the next whole ``make
signoff`` (signoff-11). ECO 1's
top is the released top's database, and ECO 1 patches the bank's RTL alone,
so no separate check of ECO 1's top was made. The scan path is left to the
scan shift check, and glitches and clock crossings at the top to the
sign-off command.
