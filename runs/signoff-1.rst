signoff-1: make signoff from an empty build folder
==================================================

``make signoff`` ran on commit df4a451 with ``build/`` empty, at four
threads, in 52 min 34 s. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on each, then flat timing, the target check, both floorplan
checks, the four-state and scan checks, the hand-off views and the
integration tables. Both levels give SIGNOFF PASS with their records
compared, and the final DEFs of both levels are byte for byte those of
bank-signoff-3 and top-signoff-5.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fisher_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run func SS    worst setup 87.4 ps, worst hold 30.3 ps
   run func FF    worst setup 366.0 ps, worst hold 10.0 ps
   run shift SS   worst setup 831.4 ps, worst hold 30.3 ps
   run shift FF   worst setup 1042.5 ps, worst hold 10.0 ps
   PASS port register clocks func SS: largest +20.5 ps at u_bank2 in inj_mask[38], at most 30 ps
   PASS sensor drop VDD: 0.16% (1.0 mV of 0.63 V at SS), at most 1.0%
   PASS sensor drop VSS: 0.04% (0.3 mV of 0.63 V at SS), at most 1.0%
   12 passed, 0 failed                        (target check)
   16 passed, 0 failed                        (dir_bank floorplan check)
   FAIL spine stretch without cells: widest 13.608 um at x 122.040, y 0.0 to 5.1, at most 12.0 um; 1 of 18 slices wider
   handoff_check: 41 files, 41 passed, 0 failed
   signoff: failed:
     python3 scripts/check_floorplan.py fisher_dir --def build/fisher_dir/place.def

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bank setup at SS / hold at FF (ps)
     - +73.0 / +10.0
   * - top setup at SS / hold at FF (ps)
     - +96.8 / +10.1
   * - flat setup at SS / hold at FF (ps), every bank port in all four copies
     - +87.4 / +10.0
   * - static drop, bank / top VDD / top VSS / sensor pins VDD
     - 0.38% / 0.90% / 1.03% / 0.16%
   * - top power at the workload (mW)
     - 286.1
   * - SLVT share, bank / top
     - 0.4% / 5.3%
   * - scan chains of the top, through the bank copies
     - 24, 10,866 flops

The one failing step is the project's own rule that no stretch between
partitions wider than 12 um holds no cell: at the spine's foot, beside the
south-west bank, 13.6 um of the lowest 5.1 um slice hold none. It stands in
the pending list.

The run's output folders were under build/ of that run. The top's sign-off
folder (build/top/signoff-top) was emptied afterwards by a dry run of the
same target, which starts the sign-off command; the lines above are from
the run's log, the integration tables were written from the folder before
that, and top-signoff-5 keeps the same layout's full report.
