flat-timing-2: both levels timed flat with extracted parasitics
===============================================================

The top's sign-off run top-signoff-3 extracted all but two of its nets, so
the top was timed flat again with its own extracted parasitics and the four
copies of the signed-off bank (bank-signoff-2), with
``make flat-timing FLAT_TOP=build/top/signoff-top-3 FLAT_BANK=build/flow/signoff-bank``.
The two nets that the router left open (``net1746``, ``net4448``) have no
parasitics.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps), flat-timing-1
     - Worst setup (ps), flat-timing-2
     - Worst hold (ps), flat-timing-1
     - Worst hold (ps), flat-timing-2
   * - func SS
     - +88.2
     - +88.3
     - +35.9
     - +36.7
   * - func FF
     - +359.5
     - +393.4
     - +9.2
     - +9.5
   * - shift SS
     - +944.8
     - +941.4
     - +35.9
     - +36.7
   * - shift FF
     - +1094.0
     - +1092.3
     - +9.2
     - +9.5

Across the bank ports the worst hold is +44.1 ps (``scan_in[7]`` into
``u_bank1``) and +46.6 ps out of ``u_bank0``, and setup keeps more than
100 ps in every copy, so the one set of port budgets holds in all four
placements.

The target check (``make check-targets`` on top-signoff-3 and
bank-signoff-2) gave 10 passes and 2 failures, both the project's own bound
on the clock arrival at the registers across a bank port at SS:

.. code-block:: text

   FAIL port register clocks func SS: largest +44.0 ps at u_bank1 in op_way[2], at most 30 ps
   PASS port register clocks func FF: largest +27.7 ps at u_bank1 in op_way[2], at most 30 ps
   PASS sensor drop VDD: 0.26% (1.7 mV of 0.63 V at SS), at most 1.0%
   PASS sensor drop VSS: 0.30% (1.9 mV of 0.63 V at SS), at most 1.0%
   PASS SLVT share fisher_dir: 0.9% (281 of 29979 cells), at most 25%
   PASS SLVT share dir_bank: 0.4% (41 of 9164 cells), at most 25%

The bank's input registers arrive up to 44 ps after the top's at SS. The
top's tree balances the bank pins to the bank's mean port-register latency,
and the spread of the bank's own input registers is left over. Timing across
the ports closes with margin, so this stays an open item of the project's
own bound.
