model-states-1: the reference model's states of one set
=======================================================

The 1.0 GHz grade's top failed the sign-off command's gate-level run
``final/test=recall`` with ``bank 3 set 33: 360 possible states, more than
the model keeps`` (grade-signoff-2), and the RTL's recall run failed the
same way with ``+seed=10`` (320 states) and ``+seed=19`` (500). This record
finds what those states stand for, changes the model where the count comes
from, and sets its limit from measured counts. Only the testbench's model
(``tb/ref_model_pkg.sv``) and its six- and seven-way patch
(``tb/ways.patch``) changed. The recall run's stimulus, phases and rate did
not.

What was run
------------

On 2026-12-22:

- The RTL of ECO 1 (the grade's function) with the ECO 1 testbench, built
  with the sign-off command's Verilator options in a scratch folder, with a
  copy of the old model that prints every state of a set once it holds 32 or
  more. ``+test=recall`` with ``+seed=10`` and ``+seed=19``, verbose.
- The grade's routed top at gate level, from the sign-off build of
  signoff-11, with the old model at a limit of 1,024 (the recall-limit-1
  copy), verbose, from the start ``seed1``.
- The simulator (``tools/README.rst``) on the released RTL at eight, seven
  and six ways, old and new model, recall run over many seeds.

The cause
---------

The recall run fills set 33 of every bank and then misses it at one request
per cycle. Each miss in the full set recalls a victim, and the recall's
unblock frees the way once its acknowledgments are in. The unblocks race the
next lookups of the set, whose results wait behind earlier messages in the
egress queue, so the port shows neither when a lookup read the set nor in
which order the unblocks reached it. A miss that finds freed ways is granted
(``GrantE`` or ``GrantM``), and the grant does not name the way. Every lookup
that allocates while k recalls have their acknowledgments in can therefore
have placed its line in any of the k ways, and the model keeps each choice.

.. list-table:: Allocating lookups before the overflow
   :header-rows: 1

   * - Draw
     - Set
     - Recall unblocks open at each allocating lookup
     - States
   * - RTL, ``+seed=10``
     - bank 0 set 33
     - 5, 4, 4, 4 (edges 1265 to 1286)
     - 5 x 4 x 4 x 4 = 320
   * - RTL, ``+seed=19``
     - bank 3 set 33
     - 5, 5, 5, 4 (edges 1261 to 1283)
     - 5 x 5 x 5 x 4 = 500
   * - Grade top, gate level
     - bank 3 set 33
     - 6, 5, 4, 3 (edges 1250 to 1270)
     - 6 x 5 x 4 x 3 = 360

In the gate-level draw, six recalls (ways 0 to 4 and 7) had their
acknowledgments in when four misses in a row allocated, so the 360 states are
every placement of four new lines in six freed ways. In the RTL draws new
recalls opened between the allocations, so each lookup again had four or five
ways to choose from.

The states kept at the overflow were compared field by field, after the
model's own reduction (a state that differs from another only by unblocks
that it may still apply is kept once):

.. list-table:: Kept states, and how many stay distinct under each view
   :header-rows: 1

   * - View
     - ``+seed=10``
     - ``+seed=19``
   * - as kept
     - 320
     - 500
   * - a free way's old tag, owner and holders cleared
     - 320
     - 500
   * - every open unblock applied
     - 320
     - 500
   * - and the pseudo-LRU word left out
     - 320
     - 500
   * - as a set of entries, ways ignored
     - 1
     - 1
   * - pseudo-LRU words
     - 80
     - 64

Once every open unblock is applied, all states hold the same entries: the
same lines with the same owners and holders, and the victims that the
``Inv`` messages named. No two hold them in the same ways. They differ in
which ways still hold a recalled line (busy, with its transaction) and
which hold a new line, and in the pseudo-LRU word that each placement
leaves. The transaction numbers of the open recalls are the same in all of
them. A ``MAINT`` write names a way, and a lookup of the line that the way
held then hits in one state and misses in another, so every state kept is
distinct in what a later port behaviour can show: 320 of 320 and 500 of 500.
None could be merged without weakening a check.

In the simulator's draws the same views gave fewer. At six ways (seed 11)
960 states were kept, 720 once a free way's old fields were cleared, which
is every arrangement of six lines over six ways. At eight ways (seed 23)
1,194 were kept and 528 once cleared. A recall's unblock writes the way
invalid and leaves the old line's tag, owner and holders in it. A later
allocation writes every field, and no lookup, victim choice or register
shows the fields of a way in state I, so states that differ only there are
one state.

The choices are free in these sections of the Fisher-DIR interface
specification: Protocol, Requests (a miss allocates the lowest-numbered free
way, and the grant carries no way), Requests again for the completion (the
entry is unblocked once the completion is written, with no bound on when),
Order and Where requests meet (messages wait in the egress queue, and
requests to different banks are processed in any order), and Latency and
throughput (only the uncontended latency is bounded). Registers makes a
placement visible: ``MAINT`` frees a given way.

The fix
-------

- A way in state I that is not busy and not uncorrectable keeps no tag,
  owner or holders in the model's states, so states that differ only there
  are kept once. Where a state still holds a recalled line whose unblock may
  come, the comparison takes that line's fields for the other state's free
  way.
- The state lists are reduced through keys (each state grouped by the form
  that its open unblocks give it, each outcome by its messages and state), in
  place of comparing every pair, so a few thousand states cost under a
  second. On the twelve runs of ``design.json`` in the simulator, the model
  before the clearing gave the same log line for line as the old one.
- No bound on the count follows from the specification that is small enough
  to be a limit: the arrangements alone reach WAYS! (40,320 at eight ways),
  and the count grows with the recalls outstanding per set (up to WAYS) and
  the unblocks that may race a lookup (every recall whose acknowledgments are
  in). The limit is 16,384 states of one set, at every width, from the
  counts below with a margin of seven over the largest. A set that needs more
  still fails the run. The comment beside ``max_hypotheses`` says so.
- Every run prints the most states it kept for one set and where, and
  ``+model_state_limit=N`` lowers the limit (never raises it).

The model's checks on each message are unchanged: every outcome is still
built from every state kept and every subset of the open unblocks, and no
expected message was dropped or made optional.

Counts
------

Largest states of one set in the recall run, new model (old model in
brackets where it was run on the same draws):

.. list-table::
   :header-rows: 1

   * - Build
     - Draws
     - Median
     - 99th percentile
     - Largest
   * - Sign-off's Verilator, ECO 1 RTL, 8 ways, 1.25 ns
     - seeds 1 to 1,000
     - 120
     - 840
     - 2,232
   * - Sign-off's Verilator, ECO 1 RTL, 8 ways, 1.0 ns
     - seeds 1 to 1,000
     - 120
     - 720
     - 1,224
   * - Simulator, released RTL, 8 ways, both periods
     - seeds 1 to 100
     - 120 (120)
     -
     - 600 (1,194)
   * - Simulator, released RTL, 7 ways, both periods
     - seeds 1 to 100
     - 192 (180)
     -
     - 1,800 (1,800)
   * - Simulator, released RTL, 6 ways, both periods
     - seeds 1 to 100
     - 180 (240)
     -
     - 720 (960)

The simulator's draws were the same at both periods. In Verilator every run
took ``+verilator+seed+1`` and ``+verilator+rand+reset+2``, as the sign-off
runs do; the draws with ``+seed=10`` and ``+seed=19`` keep 320 and 500
states, as before, since none of their states differ only in a free way. All
of these runs passed. ``make model-states`` repeats the simulator's rows
(STATES_WAYS, STATES_SEEDS, STATES_PERIODS). Its run over seeds 1 to 300
at both periods, with the final model, printed the lines below. The variables
were named MODEL_WAYS, MODEL_SEEDS and MODEL_PERIODS then, and were renamed
because ``make bench-ways`` already takes MODEL_WAYS (the ways of its model
copy): with a default for it, CI's six- and seven-way runs failed 8 of 12 at
each width on a model copy at eight ways, which is how the clash was found.

.. code-block:: text

   model-states: 8 ways, 1.0 ns: 300 runs, fewest 12, median 120, most 1008 states of one set
   model-states: 8 ways, 1.25 ns: 300 runs, fewest 12, median 120, most 1008 states of one set
   model-states: 7 ways, 1.0 ns: 300 runs, fewest 18, median 186, most 1800 states of one set
   model-states: 7 ways, 1.25 ns: 300 runs, fewest 18, median 186, most 1800 states of one set
   model-states: 6 ways, 1.0 ns: 300 runs, fewest 24, median 216, most 960 states of one set
   model-states: 6 ways, 1.25 ns: 300 runs, fewest 24, median 216, most 960 states of one set

Over 700 draws of the simulator (seeds 1 to 600, the first 100 at both
periods) the largest were 1,440 at eight ways, 1,800 at seven and 960 at
six. The gate-level runs of the sign-off are in signoff-12.

The limit fails a run
---------------------

``make model-limit-cases`` (in CI) runs the recall run in the simulator at
the model's limit, which must pass and print its count, and again with
``+model_state_limit`` one below that count, which must fail with the
model's message:

.. code-block:: text

   model-limit-cases: recall run, released limit
   [4086] recall: at most 36 possible states of one set (bank 3 set 33), limit 8192
   model-limit-cases: recall run, lowered limit +model_state_limit=35
   [4089] recall: at most 35 possible states of one set (bank 3 set 33), limit 35
   ERROR [1291] bank 3 set 33: 36 possible states, more than the model keeps
   model-limit-cases: the recall run passes at the released limit and fails one below its count

The limit was 8,192 in that run, before it was set to 16,384. With the model's
command-line option misspelt, so that the lowered limit never took effect,
the target failed (``the run passed with the limit at 35``).

Mutants and coverage
--------------------

The sign-off command's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` checks (``make function-*``) on the four released
configurations, with the new model at a limit of 8,192:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants (control)
     - Lines / branches
     - signoff-8
   * - ``dir_bank``
     - 29 of 30 (19 of 20)
     - 98.834% / 98.889%
     - 29 of 30 (19 of 20), 98.8% / 98.9%
   * - ``fisher_dir``
     - 30 of 30 (19 of 20)
     - 99.622% / 99.588%
     - 30 of 30 (19 of 20), 99.6% / 99.6%
   * - ``dir_bank-eco1``
     - 29 of 30 (19 of 20)
     - 98.834% / 98.889%
     - 29 of 30 (19 of 20), 98.8% / 98.9%
   * - ``fisher_dir-eco1``
     - 30 of 30 (19 of 20)
     - 99.622% / 99.588%
     - 30 of 30 (19 of 20), 99.6% / 99.6%

The survivors are signoff-8's: the owner field of a recall's result and the
input-valid reset at the bank, the settle counter at the top. signoff-12
runs these checks again on the final model, grade included.

Not run, and weaknesses
-----------------------

- No bound was derived, so some draw may still need more than 16,384
  states. Over 2,000 Verilator draws the largest was 2,232, and the tail
  grows with the draws (the largest was 720 over the first 100).
- The model still branches where a grant hides its way. Keeping a
  placement open until a later message needs it would need a symbolic
  pseudo-LRU word, and was not done.
- The model's new outcome keys were checked against the old pairwise
  comparison only through the twelve runs' identical logs, and the clearing
  of free ways only through passing runs and the mutants above.
- Found here, and not caused by the model: ``+test=reset_core`` fails at
  ``+period_ns=1.0`` (``STATUS reads missed the end of the sweep: 16 ready,
  0 waiting``) in the simulator with the old model and with the new, and in
  Verilator with the new (the other eleven runs pass at 1.0 ns). Its STATUS
  trials time the end of the banks' 512-cycle sweep against 64 APB cycles,
  which holds at 1.25 ns only. The sign-off runs the bench at 1.25 ns, the
  grade's too, except for the power workload.
