completion-bound-1: the completion-bound case on the release and with ECO 2
===========================================================================

The slice testbench's completion-bound case (``tb/README.rst``, Completion
bound) ran by the simulator by hand, with the file list that the bench case
runs build, on three copies of the tree: the release's sources, the release
with ECO 1's patches, and the release with ECO 1's patches and
``eco/eco2-rtl.patch``. Each copy ran alone (``+test=completion_bound``) and
after the backpressure test (``+test=backpressure +completion_bound``), at
``+period_ns=1.25`` and ``+period_ns=1.0``, on 2026-12-23, before the commit
that adds the combined run. The tables of figures are in ``tb/README.rst``.

.. code-block:: text

   release, alone, 1.25 / 1.0 ns            BENCH FAIL 5 errors / 5 errors
   ECO 1, alone, 1.25 / 1.0 ns              BENCH FAIL 5 errors / 5 errors
   ECO 1 and ECO 2, alone, 1.25 / 1.0 ns    BENCH PASS / BENCH PASS
   release, combined, 1.25 / 1.0 ns         BENCH FAIL 5 errors / 8 errors
   ECO 1 and ECO 2, combined, 1.25 / 1.0 ns BENCH PASS / BENCH PASS
   ERROR [1306] completion bound: PutM probe left the request queue 142 cycles after the last
       acknowledgment of transaction 20 and was answered Retry, bound 140
   ERROR [1427] completion bound: no GrantM to core 7 within 300 cycles of the last
       acknowledgment of transaction 20

On the release the GrantM to core 7 left 587 cycles after the edge that
sampled the last acknowledgment of transaction 20 (583 and 622 in the
combined runs), and with ECO 2 after 38. The remaining errors on the release
come from the reference model, which expects an unblock within 48 cycles of
the last acknowledgment and so flags later Retry answers to stream lines as
well. Simulator seeds 2, 3 and 7 gave the same outcomes. ``make
eco2-bench-cases`` repeats the four runs of the case alone at both periods
and checks their outcomes.

The order check and the GrantM check were seen to fail on a copy of the
test that waits for core 8's GrantM, and the check that step 1 opens no
transaction on a copy that folds the 256 lines into two sets per bank. No
design with a late unblock but an early GrantM was built, so the check on
probes that left the request queue after the bound was seen to fail only
on the release.
