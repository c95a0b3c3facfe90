Fisher-DIR interface specification
==================================

Fisher-DIR is the home directory slice for one thirty-second of physical
memory. It takes coherence requests and acknowledgments from the mesh on its
south edge, keeps a coarse-vector directory in four banks, and sends grants,
forwards, retries and multicast invalidations back to the mesh. This document
gives everything that is seen at the slice's ports and registers. It is the
reference for the testbench and the reference model; the internal structure is
in the implementation plan.

The slice grants permissions only. Data moves between cores and memory outside
it, as in the MOESI sequences of "A Simple On-chip Optical Interconnection for
Improving Performance of Coherency Traffic in CMPs", section II.A.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz (1.25 ns). Every port except APB is timed on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at its input.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to ``pclk`` at its input.

Each reset is synchronized by two flops in its own domain, and every control
register takes the synchronized reset synchronously. Data registers that are
qualified by a valid bit or a handshake have no reset. You must hold each reset low for
at least four ``pclk`` periods (40 ns). Both resets must be asserted when the
part leaves scan shift.

``rst_n`` resets all directory state, every configuration and status register
and every queue. You may assert it only together with the caches that the
slice tracks and with the mesh's port logic toward the slice (see
`Credits`_). After ``rst_n`` is released each bank writes every way and the LRU
word of every set as invalid with correct check bits (512 cycles), and then
reports itself ready. Until all four banks are ready no request or
acknowledgment credit is returned, so no transfer can be accepted before the
logic behind it can serve it. Messages, credits and transactions in flight
when ``rst_n`` is asserted are lost.

``presetn`` resets only the APB interface. Configuration and status registers
live in the core domain and keep their values. An APB access cut short by
``presetn`` either took effect in full or not at all, and the data of a cut
read is lost. ``apb_pready`` is low while the APB interface is in reset.

The pass-through flops have no reset and pass data during either reset.

Request port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - A request is on ``req_data`` in this cycle.
   * - ``req_data[63:0]``
     - in
     - Request, fields below.
   * - ``req_credit``
     - out
     - One request credit returned in this cycle.

.. list-table:: Request fields
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - opcode
     - 0 GetS, 1 GetX, 2 PutM, 3 reserved
   * - 7:2
     - requester
     - core number 0 to 63
   * - 49:8
     - line address
     - physical address bits 47:6
   * - 63:50
     - reserved
     - ignored

The line address splits as follows: bits 4:0 select the slice, bits 6:5 the
bank, bits 14:7 the set and bits 41:15 form the tag. The slice does not check
the slice bits. Every outgoing address copies the slice bits of the request
that caused the message, so a slice needs no programmed number.

A request is accepted in the cycle in which ``req_valid`` is sampled high.
The slice never drops an accepted request with opcode 0 to 2. A request with
the reserved opcode is dropped at the port, ahead of the request queue, and
counted in ``DROP_REQUEST``. Its credit is returned however many requests the
queue holds.

Acknowledgment port
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ack_valid``
     - in
     - An acknowledgment is on ``ack_data`` in this cycle.
   * - ``ack_data[15:0]``
     - in
     - Bits 4:0 transaction number, bits 10:5 responding core, bits 15:11
       reserved and ignored.
   * - ``ack_credit``
     - out
     - One acknowledgment credit returned in this cycle.

Cores acknowledge every invalidation, and a requester acknowledges the data
that a forward brought it (see `Protocol`_). An acknowledgment decrements the
count of its transaction. The responding core is not checked. An
acknowledgment for a transaction number that is not in use, or whose count is
already zero, is dropped and counted in ``DROP_ACK``.

The slice takes one acknowledgment per cycle, in arrival order, from a
first-in, first-out buffer of eight entries.

Egress port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``egr_valid``
     - out
     - A message is on ``egr_message`` and ``egr_mask`` in this cycle.
   * - ``egr_message[63:0]``
     - out
     - Message, fields below.
   * - ``egr_mask[63:0]``
     - out
     - One bit for each destination core.
   * - ``egr_credit``
     - in
     - One egress credit returned by the mesh in this cycle.

.. list-table:: Message fields
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 2:0
     - type
     - 0 GrantS, 1 GrantE, 2 GrantM, 3 FwdGetS, 4 FwdGetX, 5 Inv, 6 Retry,
       7 PutAck
   * - 7:3
     - transaction
     - transaction number for FwdGetS, FwdGetX, Inv and a GrantE or GrantM
       that completes a transaction; 0 otherwise
   * - 13:8
     - requester
     - the core whose request caused the message
   * - 55:14
     - line address
     - the line concerned; for an Inv of a recall, the victim line
   * - 63:56
     - reserved
     - 0

``egr_mask`` names the requester for a grant, Retry and PutAck, the owner for a
forward, and every core to be invalidated for an Inv. All outputs are driven
from flops. ``egr_message`` and ``egr_mask`` are held at zero when
``egr_valid`` is low.

Credits
-------

Every credit counter at a sender starts at zero after reset. A receiver
returns its depth in credits, one pulse per cycle, once it is ready. A sender
may send one transfer for each credit it holds, from the cycle after the
credit pulse.

.. list-table::
   :header-rows: 1

   * - Port
     - Depth
     - Returned
   * - ``req_credit``
     - 128
     - when a request leaves the request queue for steering, or is dropped
   * - ``ack_credit``
     - 8
     - when the acknowledgment buffer hands an acknowledgment to the
       transaction table, or drops it
   * - ``egr_credit``
     - the mesh's buffer depth, at most 64
     - by the mesh, when it frees a buffer entry

The slice returns its first request credit only after all banks are ready, and
its acknowledgment credits from the same cycle on.

The mesh's port logic toward the slice must be reset with ``rst_n``. After
reset it sends nothing until it receives credits, and it returns its egress
credits only after it has seen the first ``req_credit`` pulse. The slice
ignores ``egr_credit`` until it has returned its first request credit, so
credits returned into a reset are not counted. The slice counts a message at
the edge that raises ``egr_valid`` for it, and a credit one edge after the
edge that samples ``egr_credit`` high. A credit that finds the count at 64
with no message counted at the same edge is dropped and counted in
``DROP_CREDIT``.

Protocol
--------

Entries and states
~~~~~~~~~~~~~~~~~~

Each bank holds 256 sets of ``WAYS`` ways (6 to 8, default 8). An entry holds
the line's tag, a state (I, S, EM or O), a busy mark, the owner, and the
sharer field. The sharer field lists every holder of the line, the owner
included. It has two formats:

- exact (format 0): a 16-bit vector of the cores of one quadrant (cores
  ``16q`` to ``16q+15``) with the quadrant number ``q``;
- cluster (format 1): 16 bits, one for each cluster of four cores (cores
  ``4k`` to ``4k+3``).

An entry starts in exact format. The first holder added from outside the
entry's quadrant converts it to cluster format. Each set bit of the vector sets
its cluster's bit, and the new holder's cluster bit is set. An entry stays in
cluster format until it is freed. Removing a holder clears its bit in exact
format and nothing in cluster format. An exact entry with no holder left is
freed (state I).

Holders expand to a destination mask: in exact format each vector bit ``i``
names core ``16q+i``; in cluster format each bit ``k`` names cores ``4k`` to
``4k+3``. Some cores under a cluster bit may not hold the line; such a core
acknowledges an Inv at once.

Requests
~~~~~~~~

A request looks up its set. A way matches when its state is not I, its entry is
correctable and its tag equals the request's. The outcome follows the table
below, in which R is the requester and O the recorded owner. "Others" are the
holders in the expanded mask with R removed, and with O removed too where the
line is forwarded. A count is the number of cores in the Inv mask, plus one for
a forward, whose requester acknowledges the data it receives.

.. list-table::
   :header-rows: 1

   * - Request
     - Entry
     - Messages, in order
     - Transaction and new entry
   * - GetS
     - miss, way free
     - GrantE to R
     - none; EM, owner R, holders {R}
   * - GetS
     - S
     - GrantS to R
     - none; R added to holders
   * - GetS
     - EM or O, O is not R
     - FwdGetS to O
     - count 1, busy; O state, R added
   * - GetS or GetX
     - EM or O, O is R, no others
     - GrantE (GetS) or GrantM (GetX) to R
     - none; EM, owner R, holders {R}
   * - GetS or GetX
     - EM or O, O is R, others
     - Inv to others
     - count of others, busy; on completion GrantE or GrantM to R; EM,
       owner R, holders {R}
   * - GetX
     - miss, way free
     - GrantM to R
     - none; EM, owner R, holders {R}
   * - GetX
     - S, no others
     - GrantM to R
     - none; EM, owner R, holders {R}
   * - GetX
     - S, others
     - Inv to others
     - count of others, busy; on completion GrantM to R; EM, owner R,
       holders {R}
   * - GetX
     - EM or O, O is not R
     - FwdGetX to O, then Inv to others if any
     - count of others plus 1, busy; on completion GrantM to R; EM, owner R,
       holders {R}
   * - PutM
     - hit, R is the owner, state EM
     - PutAck to R
     - none; I
   * - PutM
     - hit, R is the owner, state O
     - PutAck to R
     - none; S with R removed (I if no holder is left)
   * - PutM
     - miss, state S, or R is not the owner
     - PutAck to R
     - none; no change
   * - any
     - hit on a busy entry
     - Retry to R
     - none; nothing written
   * - GetS or GetX
     - miss, set full, a way can be recalled
     - Retry to R, then Inv to every holder of the victim
     - count of the victim's holders (R included), victim busy; on completion
       the victim is freed
   * - GetS or GetX
     - miss, no way free or recallable, or the set holds an uncorrectable way
     - Retry to R
     - none; nothing written

When a GetS or GetX leaves the requester as the only holder, the holders
become {R} in the entry's own format: an exact entry takes R's quadrant, and a
cluster entry keeps only R's cluster bit.

A miss allocates the lowest-numbered free way (state I and correctable). With
no free way, the victim is the pseudo-LRU way if it is not busy and
correctable, and otherwise the lowest-numbered way that is not busy and is
correctable. Allocation and victims are taken among ways 0 to ``WAYS`` - 1.
A pseudo-LRU walk that ends at a way at or above ``WAYS`` names no victim, so
the lowest-numbered way that is not busy and is correctable is taken. A GetS
or GetX that writes an entry updates the set's pseudo-LRU bits to point away
from that way; PutM, Retry, recalls, unblocks and maintenance leave them as
the lookup read them (see `Errors`_).

The pseudo-LRU word of a set holds seven tree bits: b0 chooses between ways 0
to 3 and 4 to 7, b1 and b2 between the pairs of each half, and b3 to b6
between the two ways of each pair. A bit at 0 points at the lower-numbered
side. The victim way w follows the bits: w[2] = b0, w[1] = b[1 + w[2]],
w[0] = b[3 + 2 w[2] + w[1]]. An access to way w sets b0 to the inverse of
w[2], b[1 + w[2]] to the inverse of w[1] and b[3 + 2 w[2] + w[1]] to the
inverse of w[0]. After reset every word is zero, so the first victim is way 0.

A transaction with a count completes when its count reaches zero and all its
messages have been sent. Its completion message (GrantE or GrantM, where the
table says so) is written into the egress queue first, and only then is the
entry unblocked (busy cleared), or, for a recall, freed. Finished transactions
are taken in turn, from the number after the one taken last, one at least
every four cycles while the egress queue has room. A finished transaction
therefore waits behind at most the 31 others, and its completion message is
written and its unblock or free issued to the bank within 140 cycles after the
edge that samples its last acknowledgment, whatever the traffic to other
lines. This holds with ECO 2; release 1.0.1 and ECO 1 take the lowest-numbered
finished transaction first and keep no such bound. A GetS forward completes
with no message. A transaction whose count is zero when its messages are sent
completes at once.

Rules for the cores
~~~~~~~~~~~~~~~~~~~

The directory is correct only if the cores and the mesh keep these rules:

- The mesh delivers the messages from the slice to one core in the order in
  which the slice sent them.
- An owner answers every forward, also while its own PutM is in flight, and
  sends the data to the requester named in the forward.
- A requester that receives data through a forward acknowledges it with the
  forward's transaction number.
- A core whose own request for a line waits for its answer acknowledges an
  Inv for that line at once, drops any S or O copy and keeps waiting. Such an
  Inv always belongs to an earlier transaction, because the slice delivers
  in order and keeps a line busy from the lookup until the completion, so the
  answer that follows is installed as granted. Holding the Inv instead can
  deadlock: two GetX to one line, the second requester's Inv held while its
  own request is retried.
- A core that owns the line writes its data back to memory before it
  acknowledges an Inv.
- A core answers Retry by sending the request again.
- An owner sends PutM when it evicts an E, M or O line. S copies may be
  dropped silently.

Order
~~~~~

Requests to one bank are processed in the order they were accepted, so
requests to one line meet in acceptance order. Messages leave in the order in
which they were produced: for a request, the order in the table above; a
completion after every message of its transaction and before any message of a
later request to the same line. Requests to different banks may be processed
in any order relative to each other, and their messages may interleave in any
order.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one line
     - processed in acceptance order; the second sees the first's update,
       whatever the gap between them
   * - Two requests to one set, other lines
     - processed in acceptance order; each sees the other's allocation and
       pseudo-LRU update
   * - Request to a busy line
     - Retry, nothing written
   * - Miss in a full set
     - recall of a way that is not busy, or Retry if every way is busy or
       uncorrectable
   * - Transaction table full (32 entries)
     - lookups wait in steering until an entry is free; nothing is dropped
   * - Request queue full
     - cannot happen while the sender keeps to its credits
   * - Egress queue full, or ``egr_credit`` withheld
     - messages wait in the egress queue; steering stops issuing lookups when
       it cannot reserve three entries; acknowledgments and completions keep
       flowing, so ``ack_credit`` keeps returning
   * - No egress credit
     - ``egr_valid`` stays low
   * - Acknowledgment for a free entry
     - dropped, counted in ``DROP_ACK``
   * - ``MAINT`` write and lookups of its set
     - a lookup accepted before the APB access completes may be processed
       before or after the write; a request accepted after it completes sees
       the write
   * - Uncorrectable way
     - see `Errors`_
   * - Request in the first cycle after its credit, after ``rst_n``
     - accepted and served with the usual latency
   * - APB access in the first cycle after ``presetn`` ends
     - completes normally (after ``apb_pready`` rises)

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Without contention, the first message of a request leaves 9 cycles after the
request is accepted; the bound is 15. The slice sustains one request per cycle
when the requests take the banks in turn, or when each group of four
consecutive requests addresses the four banks in any order, and one
acknowledgment per cycle. With uniformly random bank bits it takes about 930
requests per kilocycle of GetS hits, and 873 in the worst kilocycle, because
a bank whose queue of four in steering is full holds up the requests behind
it (``test=bank_spread``, run bank-spread-1). One issue per cycle is
shared by lookups and unblocks, and one message per cycle leaves the slice, so
r requests and u completed transactions per cycle keep r + u at most 1.

Errors
------

Entries and pseudo-LRU words are stored with SEC-DED codes. A lookup reads
every way of its set, corrects a single-bit error in each, and works on the
corrected entries. ``ERR_CORRECTED`` counts each lookup that corrects at
least one way, once however many ways it corrects. Unblocks and ``MAINT``
writes count nothing and write only the way that they update.

An uncorrectable entry is never written by traffic. Every lookup of its set
counts it again in ``ERR_UNCORRECTABLE``, records bank, set and way in
``ERR_LAST``, and sets ``IRQ_STATUS[0]``. While the set holds an uncorrectable
way, a GetS or GetX that misses gets a Retry, a PutM that misses gets a PutAck,
and hits on other ways proceed. An unblock or a recall's free leaves an
uncorrectable way as it is. Software frees the way with a ``MAINT`` write,
after it has flushed the set's lines from every cache. With several
uncorrectable ways in a set, ``ERR_LAST`` names the lowest-numbered. An
uncorrectable pseudo-LRU word is read as all zeros, and every lookup that
reads it counts it again in ``ERR_LRU``. A lookup that writes an entry writes
the word with fresh check bits and the tree bits that it used, so after an
uncorrectable read it writes zeros, updated only where a GetS or GetX
allocates or hits.

Write-back of corrected entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup writes its corrected ways back in the cycle in which it would write
its entry. Write-backs therefore change neither latency nor throughput. ECO 1
changes only the lookups that write nothing.

.. list-table::
   :header-rows: 1

   * - Lookup
     - Release 1.0.1 writes back
     - ECO 1 writes back
   * - writes an entry: a grant, a forward, an Inv (a recall included), or a
       PutM from the owner
     - every corrected way except the one that it writes
     - every corrected way except the one that it writes
   * - writes nothing: a Retry without a recall, or a PutAck that changes no
       entry
     - no way
     - every corrected way

The way that a lookup writes takes its new entry with fresh check bits, which
removes its error as well. A write-back writes the corrected codeword of the
way as it was read and does not change the entry. An uncorrectable way is
never written back. With ECO 1 a miss that is retried behind an uncorrectable
way writes back the set's corrected ways and leaves the uncorrectable way as
it is.

The two differ in what you see in ``ERR_CORRECTED``. In release 1.0.1 a
corrected error stays in the SRAM until a lookup writes an entry in its set or
an unblock or ``MAINT`` write rewrites its way, and every lookup of the set
counts it again until then. A line that is retried while busy, for example,
counts at every Retry. With ECO 1 the first lookup that reads the error counts
it and writes it back, so an error in a way that no lookup updates is counted
once.

A lookup issued two cycles after another lookup of the same set reads the set
before the earlier lookup's write. It uses its own corrected copy of each way
that the earlier lookup writes back, and it neither counts that way nor writes
it back again. It counts and writes back its other corrected ways as the table
gives. The rule is the same in both. With ECO 1 it applies after every
lookup, because every lookup writes back.

The pseudo-LRU word is handled the same in both. A single-bit error in it is
corrected when it is read and is not counted. The word is written, with fresh
check bits, only by a lookup that writes an entry. A lookup that writes
nothing leaves a corrected error in the word.

The entry code is a (64,57) extended Hamming code. Codeword bit 0 is the even
parity of bits 63:1; bits 1, 2, 4, 8, 16 and 32 are the check bits of the
positions whose index has that bit set; the 57 data bits fill the other
positions in ascending order. Data bits 26:0 hold the tag, 28:27 the state
(0 I, 1 S, 2 EM, 3 O), 29 busy, 35:30 the owner, 36 the format, 54:37 the
sharer field (exact: bits 15:0 the vector and 17:16 the quadrant; cluster:
bits 15:0 the clusters and 17:16 zero), and 56:55 are zero. The pseudo-LRU word
uses the same scheme at (12,7) in bits 11:0 of its 32-bit word. Its syndrome
is the XOR of the positions of the bits that are set among bits 11:1. With
even parity over bits 11:0 the word is error-free if the syndrome is zero
and uncorrectable otherwise. With odd parity the syndrome names the bit in
error (zero names bit 0), and a syndrome of 12 to 15, which names no bit,
makes the word uncorrectable.

Error injection: ``INJ_MASK`` is XORed into the codeword of the next entry that
a lookup in bank ``INJ_CTRL.bank`` writes while ``INJ_CTRL.arm`` is set, and
the write clears ``arm``. A write-back is never injected, and a lookup that
writes nothing leaves ``arm`` set. A lookup of the same set issued two cycles
later sees the written entry without the injected error. Later lookups see the
error. With ECO 1 the first of them counts it and removes it. In release 1.0.1
each of them counts it until the way is written back or rewritten. An
``INJ_MASK`` of three or more bits can be read as a correctable or error-free
entry with other contents (another tag, state or holders), and the slice's
behaviour is then not specified.

Registers
---------

APB is AMBA 3 APB with wait states. The slave is selected by ``apb_psel``;
``apb_paddr[11:0]`` is a byte address, and bits 1:0 are ignored. Every access
that needs the core domain completes with ``apb_pslverr`` high and no effect
while the core domain is in reset. An access to an unmapped address completes
with ``apb_pslverr`` high, reads zero and has no effect. Writes to read-only
registers are ignored without an error. Register bits that are not listed
read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x46440001
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 all banks ready; bits 7:4 each bank ready
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 uncorrectable entry seen
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 1
     - bit 0 drives ``err_irq`` from ``IRQ_STATUS[0]``
   * - 0x010
     - ``ERR_CORRECTED``
     - RO, write clears
     - 0
     - bits 15:0 lookups that corrected at least one entry, saturating
   * - 0x014
     - ``ERR_UNCORRECTABLE``
     - RO, write clears
     - 0
     - bits 15:0 lookups that found at least one uncorrectable entry,
       saturating
   * - 0x018
     - ``ERR_LRU``
     - RO, write clears
     - 0
     - bits 15:0 lookups that read an uncorrectable pseudo-LRU word,
       saturating
   * - 0x01C
     - ``ERR_LAST``
     - RO
     - 0
     - bits 2:0 way, 10:3 set, 12:11 bank, 31 valid
   * - 0x020
     - ``DROP_ACK``
     - RO, write clears
     - 0
     - bits 15:0 dropped acknowledgments, saturating
   * - 0x024
     - ``DROP_CREDIT``
     - RO, write clears
     - 0
     - bits 15:0 dropped egress credits, saturating
   * - 0x028
     - ``DROP_REQUEST``
     - RO, write clears
     - 0
     - bits 15:0 requests with the reserved opcode, saturating
   * - 0x030
     - ``INJ_MASK_LO``
     - RW
     - 0
     - injection mask bits 31:0
   * - 0x034
     - ``INJ_MASK_HI``
     - RW
     - 0
     - injection mask bits 63:32
   * - 0x038
     - ``INJ_CTRL``
     - RW
     - 0
     - bits 1:0 bank, bit 8 arm (cleared by the injecting write)
   * - 0x040
     - ``MAINT``
     - WO
     - 
     - bits 2:0 way, 10:3 set, 12:11 bank; writes the way as invalid; a way
       at or above ``WAYS`` has no effect; the access completes once the bank
       has taken the operation; reads zero
   * - 0x050
     - ``SENSOR_INTERVAL``
     - RW
     - 0
     - bits 15:0 cycles between samples; 0 stops sampling; a write restarts
       the count
   * - 0x054
     - ``SENSOR_LAST``
     - RO
     - 0
     - bits 9:0 temperature code, 17:10 droop code, 31 a sample has arrived
   * - 0x060
     - ``OCCUPANCY``
     - RO
     - 0
     - bits 7:0 transaction entries in use, 15:8 request queue entries, 23:16
       egress queue entries

``err_irq`` is ``IRQ_STATUS[0] & IRQ_ENABLE[0]``, computed in the core domain
and synchronized to ``pclk``.

The APB interface passes each access to the core domain through a four-phase
handshake. A new access starts only when the core side is idle as seen through
a synchronizer, which also holds after ``presetn``: an access that the core
took before the reset is finished in the core before the next one starts. The
core side takes a request only after it has seen the request low since its own
reset ended, so no access is replayed after ``rst_n``.

.. list-table:: APB ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - address and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - read data and response
   * - ``err_irq``
     - out
     - interrupt, a level on ``pclk``

Thermal and droop sensor
------------------------

The sensor interface pulses the sensor's sample input when a cycle counter
reaches ``SENSOR_INTERVAL`` (compared as greater or equal) and restarts the
count. It registers the sensor's temperature code, droop code and valid bit in
flops beside the sensor's pins, and loads ``SENSOR_LAST`` whenever valid is
high.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pt_w2e_in[287:0]``
     - in, west
     - west-to-east data
   * - ``pt_w2e_out[287:0]``
     - out, east
     - ``pt_w2e_in`` two ``clk`` cycles later
   * - ``pt_e2w_in[287:0]``
     - in, east
     - east-to-west data
   * - ``pt_e2w_out[287:0]``
     - out, west
     - ``pt_e2w_in`` two ``clk`` cycles later

Each bit passes exactly two flops, with no enable and no reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - shift enable; 0 in functional mode
   * - ``scan_in[23:0]``
     - in
     - chain inputs
   * - ``scan_out[23:0]``
     - out
     - chain outputs

Chains 4b to 4b+3 run through bank b, chains 16 to 22 through the top's core
domain and chain 23 through the APB domain. No chain crosses a clock. In
functional mode ``scan_en`` is 0 and ``scan_in`` is ignored.
