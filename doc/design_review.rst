Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by reviewers who had no part in it. Each finding was worked as a
concrete failing case, and the plan was fixed before the RTL was written. A
second reading of the plan added five cases (S1 to S5). The table gives each
case, its severity, the fix and the test or run that covers it. Runs named
``test=...`` are runs of the slice testbench; ``make model`` runs the two
protocol models.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Issues to banks 0, 1, 2 and 0 on consecutive cycles give bank 0 a gap
       of three, so its second read falls on the edge of its first write to a
       single-port way.
     - high
     - Steering issues to a bank only two, or four or more, cycles after its
       previous operation. The bank raises ``ready`` four cycles after the
       sweep's last write.
     - Read-write assertions in the way and LRU wrappers; ``test=recall``
       (same-set streams at one per cycle over three banks); the SRAM port as
       a resource in the pipeline model.
   * - 2
     - Recalls or forwards with invalidations at one per cycle over four banks
       give two messages per result against one egress write per cycle, and
       the result buffer overflows.
     - high
     - Steering reserves two result-buffer slots per lookup before it issues;
       the buffer is one FIFO in front of the egress queue.
     - ``test=recall`` (full sets missed at full rate); the result buffer's
       overflow assertion; the pipeline model.
   * - 3
     - With ``egr_credit`` withheld the egress queue fills, a completion finds
       no entry, acknowledgments back up and the mesh never drains. A waiting
       completion can also be overtaken by a later forward.
     - high
     - Each lookup reserves three egress entries, one for a later completion;
       the unblock issues only after the completion is written.
     - ``test=backpressure``; the protocol model with an egress queue of two
       and withheld credits.
   * - 4
     - Sender credits preset at reset let a request meet a port still in
       reset, and an accepted request waits for the 512-cycle sweep.
     - high
     - Counters reset to zero; the slice returns credits once every bank is
       ready; a surplus egress credit is dropped and counted.
     - ``test=latency`` and ``test=reset_core`` (a request and an
       acknowledgment in the first cycle after the first credit);
       ``test=protocol`` (surplus credits).
   * - 5
     - A slice number programmed over APB is lost by ``rst_n`` alone, so
       recall invalidations carry a wrong address.
     - high
     - The slice bits of every outgoing address come from the request that
       caused it; all registers live in the core domain.
     - Every run (requests carry random slice bits); ``test=reset_core`` and
       ``test=reset_apb`` (registers across each reset).
   * - 6
     - A double-bit error in an owned entry is read as invalid, and a second
       owner is granted; a lost busy mark lets a GetX proceed.
     - high
     - An uncorrectable way is never rewritten by traffic, misses in its set
       are retried, the error is logged and raises ``err_irq``, and software
       frees the way; an unblock carries the tag.
     - ``test=errors`` (injection into an owned and into busy entries).
   * - 7
     - The owner of an O line writes again and its own GetX is forwarded to
       it; in cluster format the owner also gets an invalidation.
     - high
     - The recorded owner is never forwarded to; with a forward, owner and
       requester leave the mask and the count.
     - ``test=protocol`` and ``test=latency`` (owner upgrades in both
       formats); the protocol model.
   * - 8
     - A recall drops the requester from the mask, a victim held only by the
       requester gives a count of zero, and 64 holders wrap a 6-bit count.
     - high
     - The requester leaves the mask only for a GetX; counts are 7 bits; a
       transaction with nothing owed completes at once.
     - ``test=recall`` (requester in the mask, a count of one, a count of 64).
   * - 9
     - Clock-gated groups never see the synchronous reset while their enable
       is low.
     - high
     - The clock gate wrapper runs its clock while its domain is in reset.
     - The four-state reset check of both levels (``make xcheck``), on RTL and
       on netlists.
   * - 10
     - A handshake caught half way by one reset hangs APB, replays a command
       or applies a write after a reset that promised no effect.
     - high
     - Four-phase handshake with its start rules, ``apb_pready`` low in the
       APB reset, ``apb_pslverr`` while the core is in reset.
     - ``test=reset_apb`` and ``test=reset_core``; the register block's unit
       test.
   * - 11
     - The LRU SRAM is not swept, so most random words decode as
       uncorrectable and four-state runs see unknown victims.
     - medium
     - The sweep writes the LRU words; an uncorrectable word reads as zeros
       and is counted.
     - Every run (``ERR_LRU`` equal to the model's count at the end, zero but
       in errors); sign-off's gate-level runs from random starts; the
       errors run's pseudo-LRU cases, which flip words through the SRAM
       model's backdoor and check that two- and three-bit errors read as
       zeros and count, and single-bit errors are corrected.
   * - 12
     - A recall's unblock only clears busy, so the retried miss recalls the
       same victim for ever.
     - medium
     - A recall's unblock writes the way invalid.
     - ``test=recall`` (retried requests allocate the recalled ways).
   * - 13
     - One issue and one message per cycle cannot carry one request and one
       acknowledgment per cycle at once.
     - medium
     - r + u is at most 1; the workload measures the two rates in two phases.
     - ``test=workload``: 1000 requests and 1000 acknowledgments per
       kilocycle.
   * - 14
     - A 46 um band leaves too few horizontal tracks where the bus passes
       the sensor and a queue SRAM beside the bank-port wires.
     - medium
     - Band height from track demand, queue SRAMs away from the centre, the
       bus on M2, M4 and M6.
     - Top global routes at 57.5 um and 48.1 um bands (run top-floorplan-1);
       the band height in the top floorplan check.
   * - 15
     - A bank width that is a multiple of the pitch puts the pins of the MY
       and R180 copies half a pitch off the top's M5 tracks.
     - medium
     - Bank pins on M5 only, width 0.048n + 0.024 um (133.944 um).
     - The floorplan check of every pin in all four orientations.
   * - 16
     - 52% cannot hold at both levels.
     - medium
     - 52% binds the slice counted flat; each level's own figure is stated
       and checked.
     - The floorplan checks of both levels.
   * - 17
     - The IR split counts the bank straps at neither level, the band has no
       lower grid and the sensor's 1% has no mechanism.
     - medium
     - M7 straps over the banks, bank IR fed at the crossings, a band grid to
       M7, bump feed points, and a script at the sensor's pins.
     - Sign-off's ``ir`` at both levels; the target check's sensor-drop items.
   * - 18
     - A queue that reads empty while its last read is in flight lets a new
       message bypass it.
     - medium
     - Empty means no stored entry, no read in flight and nothing buffered.
     - ``test=backpressure`` (drain races with gaps of 0 to 13 cycles on both
       queues).
   * - 19
     - Models at two addresses in a two-way set never reach a recall, an
       all-busy miss, conversion or back-pressure.
     - medium
     - Model sizes as the plan states.
     - ``make model``.
   * - 20
     - Bank scan ports are undriven and unconstrained before stitching, and
       stitched outputs differ from the RTL.
     - medium
     - The ``func`` constraints cover scan ports; equivalence holds
       ``scan_en`` at 0 with the scan outputs removed.
     - The early sign-off runs of both levels; the equivalence check in CI.
   * - 21
     - No minimum port delays, no bank port split, the SRAMs' 50 ps hold at FF
       unbudgeted and no sensor FF view.
     - medium
     - Minimum delays of 0, the bank's port budgets, SRAM hold and sensor
       views in the budgets.
     - Sign-off's hold at FF on both levels; the flat timing across the
       hierarchy.
   * - 22
     - Smaller gaps: error counts across the crossing, a 64-bit injection
       mask on a 32-bit bus, undefined opcodes and addresses, the sample
       interval compare, queue and buffer depths, leaving ``shift``, the
       pass-through in reset, and ways other than eight.
     - low
     - Each is settled in the interface specification.
     - ``test=errors``, ``test=protocol``, ``test=reset_apb`` and every run;
       six and seven ways run all twelve runs from a patched copy of the
       testbench (``make bench-ways``, run bench-ways-1), without layout or
       sign-off.
   * - S1
     - A forward owes no counted acknowledgment, so the line is free while
       the owner's data is in flight: a later invalidation or recall
       overtakes the data, leaving a stale copy or two owners.
     - high
     - A forwarded line stays busy until the requester acknowledges the data
       it received, counted as one more acknowledgment.
     - ``test=protocol`` (GetS, GetX and PutM retried until the receipt
       acknowledgment); the protocol model.
   * - S2
     - After ``rst_n`` alone the mesh never returns its egress credits, and a
       mesh that leaves reset early loses the credits it returns.
     - high
     - The mesh's port logic is reset with ``rst_n`` and returns egress
       credits only after the first ``req_credit``; earlier credits are
       ignored.
     - ``test=reset_core`` (early credits ignored, late ones used).
   * - S3
     - Requests at the full rate take the egress write port in every cycle,
       so a completion waits for ever.
     - high
     - Every message passes the result buffer in production order, and
       steering always leaves one slot unreserved. With ECO 2 the table takes
       finished transactions in turn, from the number after the one taken
       last, so a completion waits behind at most the 31 others (140 cycles
       after its last acknowledgment, interface specification, Requests).
     - ``test=backpressure`` (``completion_wait_cycles`` of 8); the pipeline
       model's bounded wait; the completion-bound case (a GetX completion
       under a full-rate stream of forwards to other lines), after the
       backpressure test in the configurations with ECO 2
       (``test=backpressure +completion_bound``), and alone
       (``test=completion_bound``) in ``make eco2-bench-cases``, which shows
       it failing on the table of release 1.0.1 (completion-bound-1).
   * - S4
     - An owner's PutM to an uncorrectable entry is retried for ever, or the
       way is freed while the owner still holds the line.
     - high
     - A PutM that misses gets PutAck; software flushes the set before it
       frees the way.
     - ``test=errors`` (the owner's PutM gets PutAck, misses are retried).
   * - S5
     - After ``presetn`` alone a new access takes the acknowledge of an
       access that the core took before the reset.
     - high
     - The APB side starts an access only when the core side reports itself
       idle through a synchronizer.
     - ``test=reset_apb`` (``presetn`` while ``MAINT`` waits for the sweep);
       the register block's unit test.

Floorplan revision
------------------

After the first full pass the top was redrawn as a cross (a spine between the
south banks holding the queue SRAMs and the south pins, and no top signal
over a bank). One reading of the revised plan gave three cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Freeing M7 over the banks changes no strap, so the drop stays at 2.7
       to 3.8%; most of it lies in M8 (1.6 um every 10 um).
     - high
     - The top grid is worked out from one bump cell: M8 2 um every 6 um per
       rail, M7 over the banks every 0.96 um in turn, three 2 um M9 straps per
       bump column, and bank supply pins where the M7 straps cross.
     - Drop per layer from the sign-off voltage files (``scripts/ir_layers.py``
       on top-signoff-3 and top-signoff-4); ``signoff ir`` on the routed top
       (top-signoff-4). The sign-off's ir check needs extracted parasitics,
       so it cannot run on the placed top; the resistor model
       (``scripts/bump_cell.py``) stood in before routing.
   * - F2
     - A 20 um spine leaves 3.3 um between the facing queue SRAMs, with no
       row inside the halos and too few tracks for the wires that climb to
       the band.
     - medium
     - Banks of 122.04 um and a spine of 33.912 um, 16.64 um between the pin
       edges; SRAMs turned with their read data toward the band.
     - Global and detailed route of the cross (top-floorplan-2, variant 17:
       1 congested gcell, no router marker; top-route-2); the floorplan check
       holds the gap at 14 um or more.
   * - F3
     - The spine's north half holds only the APB block, a plain channel
       about 30 um wide in all but name.
     - medium
     - The north banks stand 10.968 um apart with the spare width at their
       outer sides, and the APB slave stands in the gap.
     - Floorplan check (``north gap`` within 12 um, ``region utilization``
       per region, and ``spine stretch without cells`` over the spine's lower
       half, which the SRAM pair sets at 33.9 um). The widest stretch is
       10.314 um since the south port buffers and the SRAMs' tie cells stand
       in the spine's regions (top-floorplan-3).

Not adopted: a second egress queue written alternately (the slice has one
128x64 egress queue), and queue SRAMs turned R90 (their pins would need a
trial route; they stand upright in the spine instead).

ECO 1
-----

After release 1.0 the plan added ECO 1, which writes back every corrected
entry on every lookup (see the implementation plan, After release 1.0). One
reading of it, with the requirements and the released bank's RTL and
specification, gave five cases, worked by reading alone. Each carries its
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - ``stage2_way`` is loaded on every operation. With a write-back alone
       enabling the write while the way's enable and data select still use
       ``stage2_way``, a PutM that misses a full set (PutAck) with way 2
       corrected and victim way 5 writes the invalid entry over the valid way
       5, whose holders keep the line; a later GetX grants M again.
     - high
     - The updated way is ``stage2_write && stage2_way[way]`` in both the
       write enable and the data select (``eco/eco1-rtl.patch``).
     - ``+test=writeback_victim`` (in ``+test=errors``): passes on the
       release and on the ECO, fails on ``tests/cases/eco1_way_only.patch``;
       equivalence of the ECO netlist with the patched RTL
       (``make eco1-eqcheck-dir_bank`` and the sign-off's ``equiv``).
   * - E2
     - Masking ``select_way`` whether or not the lookup writes drops the
       write-back of the selected way: a GetS that hits busy way 3 with a
       single-bit error gets Retry, writes nothing, and way 3 is counted at
       every retry.
     - medium
     - ``stage2_writeback <= lookup ? stage1_single & ~(select_way &
       {WAYS{update_write}}) : '0``, the same logic depth as 1.0.
     - ``+test=writeback`` (in ``+test=errors``): a Retry on a busy hit, a
       PutAck to a non-owner and a retried miss each count once; 76 errors on
       the release, none on the ECO; a hand-built patch masking the selected
       way always fails it with 68.
   * - E3
     - A corrected flag for the pseudo-LRU word needs a new stage-1 register
       on the frozen clock tree, outside the 1.0 scan chains. Removing the
       old gates of the changed cones also fails a placement keep that counts
       removed cells.
     - medium
     - The pseudo-LRU word stays as in 1.0. The 16 removed gates are listed
       under the bank's ``[frozen]`` ``except``, with their reason.
     - The bank's ECO sign-off (bank-eco-1): ``frozen`` with ports, pins,
       pin order, outline, clock tree and placement kept, 20 cells added, 16
       removed, none moved, and goals on those counts and the rerouted nets.
   * - E4
     - The top was balanced to the 1.0 bank's clock insertion delay.
       Rerouting the ECO's nets can move clock wires, so the ECO bank's views
       can carry another latency. The top's configuration also still names
       the 1.0 bank's RTL, GDS and report.
     - medium
     - The ECO stage fails if any clock net's wiring changes; the ECO bank's
       views are compared with the release's; the top's ECO configuration
       reads the patched RTL copy and the ECO bank's GDS, views and report;
       flat timing runs again in all four placements.
     - ``make eco1-compare-views-dir_bank`` (every port arc within 2.66 ps,
       insertion within 0.01 ps); the top's ECO sign-off; the ECO's flat
       timing and target check in ``make signoff``. The top's ``[frozen]``
       table starts from the released top as a database that the sign-off
       command reads, and passes 25 of 25 items (eco1-frozen-3, signoff-6);
       ``make eco1-check-top-kept`` shows that both top runs read the same
       DEF.
   * - E5
     - ``make signoff`` must rebuild every level, ECOs included, and a 1.0
       rebuild and an ECO rebuild that write the same paths overwrite each
       other.
     - low
     - ``make signoff`` rebuilds the release, then applies ``eco/`` to a copy
       in ``build/eco1`` and runs the ECO stage and both ECO sign-off
       configurations there.
     - One ``make signoff`` from an empty build folder, with the release and
       ECO 1 signed off (runs/table.rst).

Speed grade: 1.0 GHz
--------------------

After release 1.1 the plan added the 1.0 GHz grade (see the implementation
plan, Speed grade: 1.0 GHz). One reading of it, from the requirements, the
grade's limits and the released design's constraints, integration notes and
run records, worked each case from the release's figures with 250 ps taken
off; nothing was run for it. Each case carries its fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The release times the scan ports in ``func`` at 500 ps against the
       core clock. At 1.0 ns ``scan_en`` into the APB registers under the
       ``clk`` to ``pclk`` bound, into a bank and the chain outputs would
       miss by 27 to 149 ps.
     - high
     - ``scan_en`` is held at 0 in ``func`` at both levels, in the flow and
       at sign-off; ``scan_out`` keeps only its hold check there, and the
       scan ports, ``scan_en`` among them with no case analysis on it, are
       timed in ``shift`` on the 10 ns clock, the bank's at the top's
       4,000 ps plus 300 ps of wire (``constraints/1ghz``);
       ``scan_in`` keeps its functional budget too. At the top ``scan_en``
       has its shift budget against ``pclk`` as well as ``clk``, so its hold
       into the APB scan flops and clock gates is timed from ``pclk``'s
       launch and not under the crossings' hold false path, and every path
       from it is bounded by the 10 ns shift period. The 800 MHz top's shift
       SDC times ``scan_en`` the same way, with no case analysis on it.
     - The grade's sign-off of both levels in both modes and its flat timing
       in ``shift`` (grade-signoff-1, grade-signoff-2; with ``scan_en`` timed
       in ``shift`` since grade-scan-en-1, where timing-only runs of the
       earlier layouts failed on its port buffer and hold); the scan shift check
       on the grade's routed netlists (``make signoff-1ghz``, grade-signoff-2). The release's worst path is
       ``scan_en`` into the APB registers, +100.9 ps at the 1,250 ps bound,
       which would miss by 149 ps at 1,000 ps (grade-signoff-1). The hold of
       ``scan_en`` into all 93 ``pclk`` scan flops and clock gates at FF in
       ``shift``, on the routed top with sign-off's parasitics (``make
       scan-en-hold-fisher_dir``, ``eco2-scan-en-hold``,
       ``grade-scan-en-hold``, each with a case that takes the ``pclk``
       delays out and must fail): +60.6 ps at the release's top, +61.2 ps at
       ECO 2's and +103.4 ps at the grade's, where none of the 93 was timed
       in either mode before (scan-en-hold-1, signoff-14).
   * - G2
     - 650 ps of external delay leave 310 ps on the slice's side of a west or
       east pin. The release used 394 ps on ``pt_w2e_out`` and 316 ps on
       ``pt_e2w_in``, about 110 ps more on the east than on the west, and
       the east inputs held only 22 ps at FF.
     - high
     - The cause was found first: the east exit paths drive long wires from
       RVT inverters placed along the strip, and the east inputs carry one
       hold buffer more per bit, both from a strip of edge cells that placed
       81% full on the east against 68% on the west; the clock is within
       a few picoseconds of the mean on both edges
       (``runs/grade-1ghz-layout-1.rst``). The grade's repair puts the exit
       flops on LVT, and no clock offset at the edge flops was needed.
     - Port slack of every ``pt_*`` bit at SS and FF in the grade's flat
       timing, with the worst bit of each group and edge (grade-signoff-2),
       and the cause of the release's difference
       (runs/grade-1ghz-layout-1.rst).
   * - G3
     - The paths into the way SRAMs had no budget. ``stage2_entry[52]`` into
       way 0 would miss by about 154 ps at 1.0 ns, and ECO 1 lengthens the
       write enable and address select, while the SRAMs' early clock helps
       stage 1 and costs these paths as much.
     - high
     - The SRAM input paths are timed and repaired beside stage 1 with the
       bank's 30 ps setup margin; the SRAMs stay clocked from a copy of the
       nearest ungated leaf buffer, about 70 ps before the registers, which
       leaves both sides of each SRAM with slack.
     - The grade bank's worst paths at SS: into a way SRAM +119.4 ps, out of
       one +37.1 ps, into and out of the LRU SRAM +343.0 and +119.2 ps
       (grade-signoff-1).
   * - G4
     - Drop-in kept only ports, pins, pin order and outline. Moving the bumps
       changes the package, and every port budget counts from the mean clock
       arrival (359.0 ps at SS and 212.8 ps at FF in the release), which
       faster cells move.
     - medium
     - The bumps and their M9 feed points stay; the grid is the release's.
       The integration notes give the grade's mean clock arrival at each
       corner beside the release's; the tree is not padded to match it.
     - ``make grade-check-bumps`` (die, M9 straps and bumps of both rails, 5
       of 5 items) in ``make signoff-1ghz``, and ``make check-bumps-cases``
       in CI, which fails on a bump column moved by 40 um; the grade's
       integration tables with its clock arrival beside the release's
       (grade-signoff-2, release signoff-9).
