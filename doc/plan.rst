Fisher-DIR implementation plan
==============================

Fisher-DIR is the coherence directory slice of a 64-core processor. It is home
for one thirty-second of physical memory, interleaved over four directory
banks, and it carries the mesh's 576-bit west-east data bus through its middle.
The slice is built in ASAP7 at 800 MHz as two levels: a hardened bank
partition, placed four times, and the shared top around it. What is seen at the
ports is specified in the Fisher-DIR interface specification; this
plan gives the structure behind it, the floorplan, the clocking and the budgets
from which the scripts are written.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - top
     - ``fisher_dir``
     - ingress, steering, transaction table, egress, APB block, sensor
       interface, pass-through, two queue SRAMs, the sensor, four banks
   * - partition
     - ``dir_bank``
     - one bank: ``WAYS`` entry SRAMs, one LRU SRAM, the read-modify-write
       pipeline
   * - black box
     - ``thermal_droop_sensor``
     - the analog team's sensor, 14 x 18 um

The banks are ``u_bank0`` to ``u_bank3``. They take no parameter override and
never learn their index, so the top adds the bank number wherever one is
reported. ``WAYS`` defaults to 8 and may be set from 6 to 8.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - entry way, 256 x 64
     - ``fakeram_256x64``
     - ``WAYS`` per bank
     - 16.72 x 42.0
     - ``way_ram``
   * - pseudo-LRU, 256 x 32
     - ``fakeram7_256x32``
     - 1 per bank
     - 8.36 x 42.0
     - ``lru_ram``
   * - request queue, 128 x 64, two-port
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - ``queue_ram``
   * - egress queue, 128 x 64, two-port
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - ``queue_ram``

With eight ways the slice holds 38 SRAMs. The kit gives typical views only, so
every SRAM figure in this project is an estimate. Sign-off adds a 10% derate
to them, and the 50 ps hold of every SRAM input applies at every corner. The
simulation models of the testbench are the project's own, because the
kit's models OR their writes and the register file's model has other ports.
Each single-port wrapper asserts that no edge both reads and writes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - core
     - ``clk``
     - 1.25 ns
     - 10 ns
     - everything but the APB interface
   * - APB
     - ``pclk``
     - 10 ns
     - 10 ns
     - the APB interface and its half of the handshake

The clocks are asynchronous in both modes, with 40 ps setup and 8 ps hold
uncertainty. Only two kinds of signal cross between them: the four-phase
handshake of the APB block, whose request, acknowledge, busy and core-reset
bits pass ``sync_2ff`` synchronizers while the command and response words are
held stable, and ``err_irq``, a level synchronized to ``pclk``.

Every register takes a synchronous reset from the two-flop synchronizer of its
own domain, because ASAP7's scan flops have no asynchronous reset. The clock
gate wrapper runs its clock while its domain is in reset, so gated groups see
their reset. Each bank re-registers the top's synchronized reset once before
its own fan-out, which keeps the reset net inside the partition.

Bank
----

An entry is 55 data bits (tag, state, busy mark, owner, format and sharer
field) and two reserved bits under a (64,57) SEC-DED code. The ways are
single-port, so a bank reads on one edge and writes two edges later.

.. list-table:: Bank pipeline (edges counted from acceptance at the south ports)
   :header-rows: 1

   * - Edge
     - Register or event
     - Logic ahead of it
   * - 2
     - bank input register
     - wires from the top's steering register
   * - 3
     - ways and LRU word read
     - address straight from the input register
   * - 4
     - corrected entries, tag matches, error flags
     - SRAM access, syndrome, correction, 27-bit compare
   * - 5
     - update register
     - bypass, way select, state update, format conversion, pseudo-LRU
   * - 6
     - SRAM write, bypass register, bank result register
     - SEC-DED encode, error injection

Request N+1 to the same bank may read at edge 5, one edge before N writes.
When the sets match, N's written update is taken from the bypass register in
N+1's update stage: the way that N wrote is replaced, and its tag match is
taken again against N's new entry, and the pseudo-LRU bits are replaced too.
A request two operations later reads after the write. Steering therefore
issues to a bank only two cycles, or four or more cycles, after its previous
operation; a gap of three would read on the write edge. Each stage is one
period with no multicycle exception.

After reset the bank's sweep writes every way and the LRU word of one set
every second cycle (512 cycles), and ``ready`` rises four cycles after the last
write, so the issue rule holds across the sweep's end.

The bank's ports are below, with what a testbench of the partition needs.
Every input except the scan ports goes straight to a register, and every
output except ``scan_out`` comes from one. An operation is taken at edge 2 of
the table above and its result leaves at edge 6. The result outputs are zero
while ``res_valid`` is low.

.. list-table:: Bank ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - core clock and the top's synchronized core reset
   * - ``op_valid``
     - in
     - an operation, under the issue rule above
   * - ``op_kind[1:0]``
     - in
     - 0 lookup, 1 unblock, 2 free after a recall, 3 ``MAINT`` write
   * - ``op_opcode[1:0]``, ``op_requester[5:0]``
     - in
     - lookup: the request's opcode (0 GetS, 1 GetX, 2 PutM) and requester;
       not used by the other kinds
   * - ``op_set[7:0]``
     - in
     - the set, for every kind
   * - ``op_tag[26:0]``
     - in
     - lookup: the request's tag; unblock: the line's tag; free: the
       victim's tag. An unblock or a free finds its way by this tag and
       writes only a busy way that matches it.
   * - ``op_way[2:0]``
     - in
     - ``MAINT``: the way written as invalid, whatever its tag; a way at or
       above ``WAYS`` writes nothing; not used by the other kinds
   * - ``inj_arm``, ``inj_mask[63:0]``
     - in
     - error injection, sampled at every edge
   * - ``inj_taken``
     - out
     - high for one cycle from the edge that writes an injected entry
   * - ``res_valid``
     - out
     - high for one cycle at edge 6 of every operation
   * - ``res_action[3:0]``
     - out
     - lookup: 1 GrantS, 2 GrantE, 3 GrantM, 4 FwdGetS, 5 FwdGetX, 6 FwdGetX
       then Inv, 7 Inv then GrantE, 8 Inv then GrantM, 9 recall, 10 Retry,
       11 PutAck; 0 for the other kinds
   * - ``res_owner[5:0]``, ``res_format``, ``res_sharers[17:0]``
     - out
     - lookup: the owner, format and sharer field of the hit way as the
       lookup read it, before its update; the victim's for a recall; zero on
       a miss. They carry no meaning for the other kinds.
   * - ``res_victim_tag[26:0]``
     - out
     - the victim's tag for a recall, zero otherwise
   * - ``res_err_corrected``
     - out
     - the lookup corrected at least one way
   * - ``res_err_uncorrectable``, ``res_err_way[2:0]``
     - out
     - the lookup found at least one uncorrectable way, and the
       lowest-numbered of them (0 with none)
   * - ``res_err_lru``
     - out
     - the lookup read an uncorrectable pseudo-LRU word
   * - ``ready``
     - out
     - high from four cycles after the sweep's last write
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - four chains, stitched after placement; the RTL drives ``scan_out`` low

The error outputs are zero for an unblock, a free and a ``MAINT`` write.
When the operation issued two cycles before a lookup has the same set, the
lookup takes the way and the pseudo-LRU word that this operation wrote from
the bypass register and raises no error flag for them. It also leaves out of
``res_err_corrected`` each way that this operation wrote back, and uses its
own corrected copy of that way.

A lookup that writes an entry injects an error when the ``inj_arm`` sampled
at edge 5 is high. It writes its codeword XOR the ``inj_mask`` sampled at
that edge at edge 6, four edges after its input register, and ``inj_taken``
rises at the same edge. The bank then injects nothing more until it has
sampled ``inj_arm`` low. Write-backs, unblocks, frees and ``MAINT`` writes
are never injected.

Top units and flow control
--------------------------

Ingress registers each request at the south ports (the acceptance edge) and
writes it into the request queue, or passes it straight to steering when the
queue is empty. The queue is empty for its bypass only with no stored entry,
no read in flight and nothing buffered, so a bypassing request can never
overtake a stored one. Steering decodes the bank bits into four flop queues,
one per bank, so one busy bank blocks no other while its queue has room.

Steering issues at most one operation per cycle over all banks. Unblocks go
first, then maintenance writes, then lookups in round robin over the banks
that the issue rule allows. Nothing after a bank's input can stall, so before
it issues a lookup steering reserves one transaction table entry, three
egress queue entries (two for the result and one for a later completion) and
two result buffer slots, and it releases at the result whatever the result
does not use.

The result buffer is a 16-entry flop FIFO in front of the egress queue's write
port. Every message, from a bank result or a completion, enters it in the
order it was produced and is written into the egress queue one per cycle in
that order. Steering issues a lookup only while one slot stays unreserved, and
the transaction table takes an acknowledgment that completes a transaction
only when such a slot is free, so a completion cannot be starved by results
at the full request rate. The egress stage reads the queue, takes an
invalidation's address from the transaction table, expands cluster bits into
the 64-bit mask, removes the owner and requester where the protocol says so,
and adds the mask's population count to the transaction's count before any
acknowledgment for it can arrive.

The transaction table has 32 entries, and a transaction's number is its
index. A transaction completes when its count is zero and all its messages
have been sent. Its completion message enters the result buffer first and the
unblock is queued only afterwards, so the completion leaves ahead of any
message of a later request to the line.

Latency and throughput
----------------------

.. list-table:: Uncontended request
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - registered at the south ports (accepted)
   * - 1
     - steering register
   * - 2
     - bank input register
   * - 3
     - ways read
   * - 4
     - corrected entries and matches
   * - 5
     - update
   * - 6
     - bank result register
   * - 7
     - top result register
   * - 8
     - egress stage (queue bypassed, mask expanded)
   * - 9
     - first message at the south ports

That is 9 cycles against the 15 allowed. A pass through both queue SRAMs adds
up to six, and no bank stage can be added.

Steering's one issue and egress's one message per cycle bound the mix. With r
requests and u completed transactions per cycle, r + u is at most 1, and
messages per cycle are at most 1. The request phase of the workload therefore
uses requests that need one message each, and the acknowledgment phase uses
writes to widely shared lines, whose eight or more acknowledgments per
transaction keep u small.

Floorplan
---------

The slice is a 1.2:1 rectangle, 277.992 x 231.660 um (64,400 um2 against the
64,600 um2 outline that 52% counted flat of the placed areas allows), with the
banks in a 2 x 2 array. The banks are mirrored so that each bank's pin edge
faces a central horizontal band and its logic corner faces the slice's
centre: south-west R0, south-east MY, north-west MX, north-east R180. The top
is a cross: the band across the width, a spine between the south banks, and a
narrow gap between the north banks. No top cell stands over a bank, and M7 is
obstructed over every bank, so no top signal crosses one.

The spine's width is set by the queue SRAMs, which stand in it as a facing
pair (8.36 x 33.6 um each). The request queue stands west (R180) and the
egress queue east (MX), each with its back to a bank and its pin edge facing
the other, so that their read-data pins come nearest the band. Between the pin
edges there must be room for placement rows inside the macro halos and for
the wires that climb from the south pins and the SRAMs to the band, at least
about 210 (144 egress queue pins, 65 request bits), and 16.64 um give 462 M3
and 346 M5 tracks. A gap of 14 um or more is kept, so a bank may be at most
about 124.5 um wide.

The bank's own arrangement needs 119.5 um of core: two pairs of ways (2 x
16.72 um around a 14 um channel, 2.16 um between the pairs), the 14 um inner
channel and the 8.36 um LRU SRAM, with 1.08 um margins. Its width is 0.048n +
0.024 um, so that the mirrored copies keep their pins on the top's M5 tracks,
and 122.040 um (n = 2,542) is the nearest value above the need. Two banks and
the spine make the slice's width, so the spine is 33.912 um, the odd number
of half M5 pitches nearest 33.9 um that keeps the east copies on the M5 and
site grids. The height is the width over 1.2 in whole rows, and the band
takes what two 91.8 um bank rows leave of the 231.66 um, 48.06 um.

The north banks stand 10.968 um apart, centred over the spine, with the spare
width (11.472 um) at their outer sides, so the gap between them is a plain
channel within the 12 um allowed. It holds the APB slave with its
synchronizers under the APB pins at its head. Holding more top logic there,
or standing the north banks over the south ones and filling the north half of
a 33.9 um spine, was tried and routed worse (run top-floorplan-2).

The spine holds, from the foot up, the south port registers (10.8 um), the
ingress cells, the queue SRAMs 10.8 um below the band, and the wires that
climb to the band. The south pins (requests, acknowledgments, egress,
credits, clock, reset and scan) stand at the spine's foot on every second M5
and M7 track, so the mesh traffic enters and leaves without crossing a bank.
Their port buffers join the foot's region, and the tie cells of the queue
SRAMs' mask pins join the spine's, once placement has made them. The
detailed placer keeps a cell of no region out of every region, so without
that they stand on the rows just outside, and the foot's corners and the
rows between the SRAMs hold no cell. Bank pins stand on the band edge,
starting 14 um from the pin corner.

The band keeps the pass-through stages at its ends (the first stage at the
entry edge and the second at the exit edge, with the west and east pins on M4
and M6), the wires from about 760 bank pins, steering, the transaction table,
the result buffer, the egress stage's mask expansion and the sensor. The
576-bit bus runs along the band on M2, M4 and M6, and a 48 um band gives
about 1,330 M2, 1,000 M4 and 750 M6 tracks, so the bus takes about a quarter
of them. The sensor and its 4 um halo stand 12 um east of the centre, with
its pins facing north to the flops that serve them, so that the wires leaving
the north gap turn into the band over free rows. Cells within 8 um of its
halo are held to 30%.

The utilization target of 52% binds the slice counted flat: cells and SRAMs
of both levels over the slice's core. The bank places 64.6% of its own core
(6,943 um2 of cells and SRAMs in 119.9 x 89.6 um). The floorplan check
reports the utilization of each region of the top: the band carries nearly
all of the top's cells, the spine's lower half only its port registers and
ingress, and the north gap the APB slave.

Sizes
-----

The first plan counted 20,000 cells a bank and 15,000 for the top, about
95,000 for the slice, before any RTL existed. The RTL that meets the
specification is smaller: a bank synthesizes to 6,803 cells at eight ways
(the most allowed) and the top to 18,649, 45,831 for the slice. Placement
adds the scan muxes' buffers, port buffers, the clock trees and the hold and
setup repair: 9,071 cells a bank and 31,293 in the top, 67,577 for the slice
(bank-signoff-3, top-signoff-5). The bank's SRAMs, not its logic, set its
area, and the top's pass-through stages alone are 1,152 flops. No logic was
added to reach a planned size and no function was cut.

Power grid and IR drop
----------------------

Banks route on M1 to M6 and carry VDD and VSS on M6 straps (0.544 um every
5.4 um). The top routes signals on M1 to M7 and carries its grid on M7, M8
and M9. The band and the spine have their own M2 rails, M5 and M6 straps, and
M7 straps every 10 um per rail, and the queue SRAMs have their own M5 and M7
straps over them. The top is fed from package bumps, VDD and VSS on 40 um
grids per rail offset by 20 um, each bump a 10 um square of feed points on
the M9 straps, and the sensor sits beside a VDD and VSS pair.

The 2.5% drop allowed per rail is shared between the levels, because their
drops add: 0.5% inside a bank (fed at the M7 crossings) and 2.0% at the top.
The sensor's supply pins are held to 1% by the project's own script, from the
sign-off voltage files. The IR analysis uses 5 mW per 256x64, 3 mW per 256x32
and 4 mW per 128x64 macro, and 1.5 mW for the sensor.

The top grid is worked out from one 40 x 40 um bump cell, with the sign-off's
0.401 ohm a square on M7, M8 and M9. The first grid (M7 0.544 um every 10 um
per rail, M8 1.6 um every 10 um per rail, M9 under the bumps) dropped 3.76%
at the banks (top-signoff-3), and most of it, 12.7 of 23.7 mV on the worst
VDD path, lay in M8 (``scripts/ir_layers.py``). The layers are now chosen
together:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Bound
   * - M9
     - three 2 um straps 4.1 um apart under each bump column
     - M9.W.5 allows 2 um at most, and the grid generator drops closer straps
   * - M8
     - 2 um every 6 um per rail, 1 um between rails
     - the LEF's largest width, and M8.S.8 for long wide edges
   * - M7 over the banks
     - 0.544 um, VDD and VSS in turn every 0.96 um, VDD on each bank's
       centre line
     - the widest M7; no top signal runs there
   * - M7 in the band and the spine
     - 0.544 um every 10 um per rail
     - leaves M7 tracks to the signals

The bank's abstract gives its VDD and VSS pins where the top's M7 straps
cross its M6 straps. The pattern is symmetric about the bank's centre line,
so every orientation of a copy meets the same pins. The via cut pitches are
0.078 um on V6 and V7 and 0.114 um on V8. The resistor model of the bump cell
and the die (``scripts/bump_cell.py``), calibrated on top-signoff-3, put the
worst drop of this grid at about 1.8% with each bank's current drawn at its
centre line. The sign-off's own figure on the routed top is given in the
README with its run.

Clock trees and test
--------------------

Each level builds its own tree. The bank's insertion delay comes with its
timing views, and the top balances its registers, queue SRAMs, sensor and bank
clock pins so that registers on both sides of a bank port see the same
arrival. Inside the bank the 180 registers behind its ports hang on a branch
of their own from one buffer at their centre, so that their arrivals stay
within about 13 ps of their mean at SS, and the top balances its own port
registers to that mean. Flat timing with extracted parasitics confirms it in
all four placements against the project's bound of 30 ps.

Register groups with an enable use the clock gate wrapper with ``scan_en`` as
its test enable. Scan uses mux-D flops, swapped in after the floorplan and
stitched by location after global placement. Each bank has four chains on its
declared ports. The top has seven chains in the core domain and one in the APB
domain, and no chain crosses a clock. The ``func`` constraints constrain the
scan ports. Equivalence runs on the stitched netlist with ``scan_en`` at 0 and
the scan outputs removed, and the four-state check leaves out ``scan_out`` and
the pass-through data.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - bank stages
     - 1,250 ps each at SS with 5% OCV and 40 ps uncertainty; hold at FF with
       8 ps
   * - bank ports
     - inputs arrive by 700 ps and go to a register; outputs come from a
       register and leave by 400 ps; the same in all four placements
   * - SRAM and sensor hold
     - 50 ps at SRAM inputs at every corner; the sensor's FF and TT views are
       scaled from SS by the kit's flop ratio, hold kept at 40 ps, and marked
       as estimates
   * - latency
     - 9 cycles planned, 15 allowed
   * - throughput
     - one request and one acknowledgment per cycle, in their phases
   * - cells
     - measured, not budgeted: 6,803 per bank and 18,649 top after
       synthesis (45,831 for the slice), 9,071 and 31,293 placed (67,577);
       see Sizes
   * - SLVT
     - at most 25% of cells at each level
   * - IR
     - bank 0.5%, top 2.0%, sensor pins 1%

After release 1.0
-----------------

Release 1.0 is the layout that one ``make signoff`` rebuilt and signed off at
both levels. From then on the RTL is frozen and locked, and each change is
an ECO and a release of its own. ``make signoff`` keeps rebuilding the
latest release exactly in ``build/``, then applies each ECO to a copy in a
folder of its own and signs it off, so that every ECO starts from a database
that make can rebuild.

ECO 1: write back corrected entries on every lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0.1 a way corrected by SEC-DED goes back to its SRAM only when
the lookup writes the set. A lookup that writes nothing (a Retry, a PutAck to
a non-owner, a miss retried behind an uncorrectable way) leaves the error in
the array, every later lookup counts it again, and a second upset in the
word makes it uncorrectable. ECO 1 writes back every corrected way on every
lookup, in the write slot that each operation already owns: an operation
comes every second cycle, and its write lands two edges after stage 1 loads,
where the issue rule never places a read. Throughput, latency, the ports and
the top are unchanged.

- Stage 2 takes ``stage2_writeback <= lookup ? stage1_single & ~(select_way &
  {WAYS{update_write}}) : '0``, so only the way that the lookup updates is
  left out.
- On the write side the updated way is ``stage2_write && stage2_way[way]``
  for the way's write enable and its data select, and a write-back without
  an update drives the SRAM write, the address select and its ways' enables,
  always with ``stage2_valid``.
- The same-set rule, error injection and ``ERR_LAST`` stay as they are, and
  an uncorrectable way is never written. The pseudo-LRU word is left as in
  1.0.1: it is a hint, and a corrected-word flag would need a new register on
  the frozen clock tree.

The change is ``eco/eco1-rtl.patch``, with its tests in
``eco/eco1-tests.patch`` and ``eco/eco1-unit.patch``; make applies them to a
copy in ``build/eco1/src``. The bank's routed database takes the change as
the scripted stage ``flow/dir_bank/eco.tcl``: new cells in free sites with
every placed cell locked, the touched nets routed again, and the stage stops
if any clock net's wiring changes. Each level has a sign-off configuration
of its own for the ECO (``signoff/dir_bank_eco1.toml``,
``signoff/fisher_dir_eco1.toml``) with the same locked limits: at the bank a
``[frozen]`` table against the release's database with ports, pins, pin
order, outline, clock tree and placement kept, and goals on the cells added,
removed and moved and the nets rerouted; at the top, the release's database
as it is, with the patched RTL and the ECO bank's GDS, views and report. The
ECO bank's views are compared with the release's at each corner
(``scripts/compare_views.py``: port arcs within 2 ps or 1%, clock insertion
within 1 ps), and flat timing runs again over every bank port in all four
placements.

ECO 2: take finished transactions in turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1's transaction table takes the lowest-numbered finished
transaction first, one at least every two cycles, and allocation reuses the
lowest free number. When transactions finish about as fast as they are
taken, the low numbers are freed, reused and finished again before a higher
one is chosen, so a completion can wait for as long as traffic to other
lines lasts. ECO 2 starts the choice after the number taken last: a register
of the numbers above it, loaded with each choice, masks the finished
entries, and the lowest of the masked set is taken, or the lowest of all when
it is empty.

The bound in the interface specification follows from the table's steps.
The last acknowledgment reaches the done flags four edges after the port
samples it (the port register, the acknowledgment buffer, the table's select
register and the count). A choice loads the completion register, the next
edge at the earliest moves its message into the result buffer and raises
the unblock, and the next choice follows the move. The move waits for the
previous unblock, which steering issues within two cycles because an unblock
goes first and a bank is free at least every other cycle, and for at most
one cycle for a result-buffer slot while the egress queue takes a word each
cycle. So choices come at least every four cycles, a finished transaction is
taken within 8 + 31 x 4 = 132 cycles of the acknowledgment, its message
moves by 135 and its unblock issues by 137; the specification gives 140.

The change is ``eco/eco2-rtl.patch`` in the top's ``txn_table``, with its
test in ``eco/eco2-tests.patch``; make applies ECO 1's patches and then ECO
2's to a copy in ``build/eco2/src``. The bank is unchanged, so ECO 2 keeps
the ECO 1 bank. The top is laid out again from synthesis in ``build/eco2``
(``make eco2-TARGET``, ``make signoff-eco2``) around the ECO 1 bank's views,
with the release's constraints, grid and bumps, and the pins, pin order and
outline of the release's routed top, which ``signoff/fisher_dir_eco2.toml``
keeps in its ``[frozen]`` table. A new layout rather than an ECO stage on
the routed top, because the release's top holds no spare cells and ECO 1
already reached every mask of the merged slice. The 1.0 GHz grade's top
builds from the same copy.

Speed grade: 1.0 GHz
~~~~~~~~~~~~~~~~~~~~

The 1.0 GHz grade is the function of ECO 1 and ECO 2 (the bank from the ECO 1
copy of the sources in ``build/eco1/src``, the top from the ECO 2 copy in
``build/eco2/src``) built again from synthesis with the core clock at 1.0 ns,
as a part that drops into the same place. Ports, pins, pin layers and order,
both outlines, the four bank placements and the supply bumps with their M9
feed points are those of release 1.0.1; the 800 MHz release and ECO 1 stay as
they are. The grade builds in ``build/1ghz`` with ``make grade-TARGET`` (for
example ``make grade-place-dir_bank``), from its own constraints in
``constraints/1ghz`` and the settings ``flow/dir_bank/settings_1ghz.tcl`` and
``flow/fisher_dir/settings_1ghz.tcl``, which the layout reads after the
release's. ``make signoff-1ghz`` signs it off alone, and ``make signoff`` runs
it after ECO 1.

.. list-table:: Budgets of the grade
   :header-rows: 1

   * - Item
     - Release
     - Grade
   * - core period in ``func``
     - 1,250 ps
     - 1,000 ps; bank stages 1,000 ps each, its loop 2,000 ps
   * - ``pclk`` and scan shift
     - 10 ns
     - 10 ns
   * - bound between ``clk`` and ``pclk``, core reset
     - 1,250 ps
     - 1,000 ps (one core period)
   * - mesh ports
     - south 500 ps, west and east 650 ps, APB 4 ns
     - the same
   * - bank inputs, after the mean clock arrival
     - arrive by 700 ps
     - arrive by 600 ps
   * - bank outputs, after the mean clock arrival
     - leave by 400 ps (output delay 850 ps)
     - leave by 350 ps (output delay 650 ps)
   * - scan ports in ``func``
     - 500 ps against ``clk``, ``scan_en`` free in the flow
     - ``scan_en`` held at 0 at sign-off, free in the flow at 0 ps;
       ``scan_in`` at 500 ps (600 ps at the bank); ``scan_out`` keeps only
       its hold check
   * - scan ports in ``shift``
     - top 4,000 ps, ``scan_en`` included against both clocks; bank 700 and
       850 ps
     - top 4,000 ps, ``scan_en`` included against both clocks; bank
       4,300 ps both ways
   * - IR drop
     - bank 0.5%, top 2.0%
     - bank 0.6%, top 1.9%
   * - macro planning power
     - 5.0, 3.0 and 4.0 mW; sensor 1.5 mW
     - 6.25, 3.75 and 5.0 mW; sensor 1.5 mW
   * - SLVT
     - at most 25% of each level's cells
     - the same
   * - setup repair margin
     - none
     - 30 ps in the bank, 20 ps at the top
   * - bank port registers' clock at the top
     - aimed at the mean arrival at the core registers
     - aimed 10 ps before that mean

The bank port budgets split each 1,000 ps stage between the top's wire and
the bank's own logic. A bank input goes straight to a register and an output
comes straight from one, so the bank needs about 200 ps on its side (its port
buffer, the wire to the register, setup or clock-to-output, the 40 ps
uncertainty and the derate; 193 ps in and 190 ps out in the grade's bank
sign-off grade-signoff-1): inputs arriving by 600 ps leave it 360 ps, and
outputs leaving by 350 ps leave it 310 ps. The top keeps 600 ps for a path
into a bank and 650 ps for a path out of one, 100 and 200 ps less than at
1.25 ns, which the flat timing over all four placements checks.

The scan ports are the one change of constraints beyond the period. At
1.0 ns, ``scan_en`` into the APB registers under the ``clk`` to ``pclk``
bound, into the banks and the chain outputs would miss the 500 ps south
budget. The slice has no at-speed capture, so in the grade ``scan_en`` is
held at 0 in the functional mode at sign-off at both levels, and it settles
long before a capture edge on the 10 ns shift clock. It is timed in shift,
with no case analysis on it, at the top's 4,000 ps and at the bank's
4,300 ps, so its tree to every scan flop and clock gate is timed. At the top
of both grades it has that budget against ``pclk`` as well as ``clk``, so
its hold into the ``pclk`` registers is timed from ``pclk``'s launch, and
every path from it is bounded by the 10 ns shift period in place of the
crossing bounds. The flow leaves it free at an input delay of
0 ps, so that its port is buffered and its paths get hold repair without
steering setup repair toward a path that never runs at speed.
``scan_in`` keeps its functional budget, which it meets with room.
``scan_out`` keeps its functional budget for hold only: the RTL drives it
low, so no functional value leaves through it, and its setup is timed in
shift. There the bank's scan ports get the top's 4,000 ps plus 300 ps for
the top's wire between a south pin and a bank pin.

Synthesis maps against the 1.0 ns clock with LVT, RVT and SLVT cells, as the
release does against 1.25 ns; the syndrome then comes out as XOR trees and
the estimate before layout misses by 39 ps on the bank. Placement, the clock
tree and routing are the release's; setup repair aims for 30 ps in the bank
and 20 ps at the top, since stage 1 met 1.0 ns by only 14 ps after routing
with the release's repair, which stops at zero. The grade's bank port
registers spread over 27 ps at SS (18 ps in the release), so the top aims
them 10 ps before its core registers' mean, which keeps every register pair
across a bank port within the project's 30 ps bound. The west and east pins
are placed as in the release's routed top, since the pin placer would
spread them by the grade's own netlist. The attempts and their worst paths
are in ``runs/grade-1ghz-layout-1.rst`` and ``runs/grade-signoff-1.rst``.
