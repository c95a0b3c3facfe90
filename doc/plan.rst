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

The slice is a 1.2:1 rectangle with the banks in a 2 x 2 array. The banks are
mirrored so that each bank's pin edge faces a central horizontal band and its
logic corner faces the slice's centre: south-west R0, south-east MY, north-west
MX, north-east R180. A plain channel of 10 um separates west and east banks.

The band holds every top cell and macro. Two banks and the channel span the
slice, so the bank width and the 52% counted flat fix the band together. With
the placed areas (7,158 um2 per bank and 4,809 um2 of top) the slice is
277.992 x 231.660 um, each bank 133.944 x 91.8 um, and the band 48.1 um
high. The plan's first estimate was 58 um. Global routes of the same netlist
at 57.5 um (140 um banks) and at 48.1 um overflowed on 6 and 1 edges, so the
narrower band was taken (run top-floorplan-1). Detailed routing then showed
the cost: the router cannot reach the queue SRAMs' pins in the 48.1 um band
without landing on their supply rails (run top-route-1), so a wider band,
with banks of about 140 um at a lower own utilization, is the next step.

The 576-bit bus runs along the band on M2, M4 and M6 (M7 is vertical, and the
banks block M1 to M6), beside the wires from about 760 bank pins. A 48 um
band gives about 1,330 M2, 1,000 M4 and 750 M6 tracks, so the bus takes
about a quarter of them. The first pass-through stage stands at the entry
edge and the second at the exit edge, and the west and east pins use M4 and
M6 within the band.

The sensor and its 4 um halo stand at the centre of the band, over the
channel between the banks, with the sensor's pins facing north to the flops
that serve them. The queue SRAMs stand upright 112 um out from the centre,
with ingress and egress between them and the south pins. The APB block is on
the band's north side. South and north pins are on M7 near the centre and
reach the band over the banks on M7.

Inside a bank the ways stand in two rows at the outer corner, in facing pairs
(MY, channel, R0). Each channel of at least 14 um takes four ways' pins and
holds their correction and match logic. The LRU SRAM, the update logic and the
pins occupy the inner corner. Bank pins are on M5 only, and the bank's width
is 0.048n + 0.024 um, so that the mirrored copies keep their pins on the top's
M5 tracks.

The utilization target of 52% binds the slice counted flat: cells and SRAMs of
both levels over the slice's core. Each level's own placed utilization is
stated beside it and checked in CI. The outline is recomputed from the
synthesized areas, and the derivation with its figures is kept in the run
records.

Power grid and IR drop
----------------------

Banks route on M1 to M6 and carry VDD and VSS on M6 straps. The top routes
signals on M1 to M7 and carries its grid on M8 and M9. M7 straps at 10 um
pitch or less over the banks join the bank straps, and the band has its own
M2 rails and M5 straps up to M7, which also reach the queue SRAMs' M4 pins.
The top is fed from package bumps, with VDD and VSS on 40 um grids per rail
offset by 20 um, each bump a 10 um square of feed points on the M9 straps, and
the sensor sits beside a VDD and VSS pair.

The 2.5% drop allowed per rail is shared between the levels, because their
drops add: 0.5% inside a bank (fed at the M7 crossings) and 2.0% at the top.
The sensor's supply pins are held to 1% by the project's own script, from the
sign-off voltage files. The IR analysis uses 5 mW per 256x64, 3 mW per 256x32
and 4 mW per 128x64 macro, and 1.5 mW for the sensor.

Clock trees and test
--------------------

Each level builds its own tree. The bank's insertion delay comes with its
timing views, and the top balances its registers, queue SRAMs, sensor and bank
clock pins so that registers on both sides of a bank port see the same
arrival. Flat timing with extracted parasitics confirms it in all four
placements.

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
     - 20,000 per bank and 15,000 top, counted at the first synthesis
   * - SLVT
     - at most 25% of cells at each level
   * - IR
     - bank 0.5%, top 2.0%, sensor pins 1%
