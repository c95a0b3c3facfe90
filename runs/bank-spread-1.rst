bank-spread-1: request rate by bank pattern
===========================================

``make bank-spread`` runs the slice testbench's ``test=bank_spread`` on the
release's sources at a 1.25 ns core clock. It sends GetS hits on resident
shared lines as fast as the request credits allow, in three patterns, and
counts accepted requests over a 2,000-cycle window after the request queue
has filled. The in-turn and grouped patterns must reach 990 per kilocycle;
the random pattern is reported only. Run on 2026-12-23, before the commit
that adds the test.

.. code-block:: text

   FIGURE spread_in_turn_requests_per_kcycle 1000
   FIGURE spread_in_turn_worst_kcycle 1000
   FIGURE spread_shuffled_requests_per_kcycle 1000
   FIGURE spread_shuffled_worst_kcycle 1000
   FIGURE spread_random_requests_per_kcycle 933
   FIGURE spread_random_worst_kcycle 873
   bank-spread: every case passed or failed as listed

.. list-table::
   :header-rows: 1

   * - Pattern
     - Requests per kilocycle
     - Worst kilocycle
   * - Banks in turn
     - 1000
     - 1000
   * - Each group of four in a random order
     - 1000
     - 1000
   * - Uniformly random bank bits
     - 933
     - 873

The random figure moves with the draw: ``+seed=2`` and ``+seed=3`` gave 934
(worst 895) and 967 (worst 923) in runs by hand outside make. A steering
queue of four per bank holds up the requests behind a full one, so runs of
one bank in the random draw cost cycles. The 990 check was seen to fail on a
copy of the test that applies it to the random pattern (``bank_spread:
random request rate 933 per 1000 cycles, goal 990``). Only GetS hits were
measured; misses, forwards and recalls were not.
