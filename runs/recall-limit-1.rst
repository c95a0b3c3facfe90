recall-limit-1: the grade's failing recall run with a larger model limit
========================================================================

The 1.0 GHz grade's top fails the sign-off command's gate-level run
``final/test=recall`` because the testbench's reference model keeps at
most 256 possible states of a set (runs/grade-signoff-2.rst, ``tb/pending``).
This probe asks whether that limit alone stands between the grade and a
pass. It changes nothing in the repository: the testbench stays locked, and
the copy below lives in a scratch folder outside it.

What was run
------------

On 2026-12-22, from the sign-off output of signoff-10 (commit 52e4568, grade
top ``2bd2f71e...``):

- A copy of the ECO 1 testbench (the sources that the grade's sign-off
  simulates) with one line changed in the model: ``int max_hypotheses =
  1024;`` in place of 256, the value that the bench at six and seven ways
  already uses (``tb/ways.patch``).
- The sign-off command's own build commands of that run, read from its
  ``.cmd`` files (Verilator 5.046, the same flags, the routed grade top's
  flattened netlist and cell models), with only the paths of the two
  testbench files and the models' include file pointed at the copy.
- Every gate-level run of that sign-off (twelve tests, each from the four
  starts ``seed1``, ``seed2``, ``seed3`` and ``ones``, 48 runs), with the
  same plusargs, and the RTL bench build of the same run, likewise rebuilt,
  with ``+test=recall`` and ``+seed`` from 1 to 30.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Limit 256 (as signed off)
     - Limit 1024 (this probe)
   * - Grade top, routed, gate level, 12 tests x 4 starts
     - 44 of 48 pass; ``test=recall`` fails from all four starts
       (``bank 3 set 33: 360 possible states``)
     - 48 of 48 pass (``BENCH PASS``)
   * - Grade RTL, ``test=recall``, ``+seed=10`` and ``+seed=19``
     - both fail (320 and 500 states), rerun here on signoff-10's build
     - both pass
   * - Grade RTL, ``test=recall``, ``+seed`` 1 to 30
     - 10 and 19 fail
     - 30 of 30 pass

A pass means the bench printed ``BENCH PASS``; the bench's exit code is 0
either way, so it was not counted.

Reading
-------

With the model's limit at 1024 the routed grade top passes every gate-level
run that the sign-off command makes, and the RTL passes the seeds that failed.
So the grade's one open sign-off item is the testbench's limit, as listed,
and a larger limit in the testbench would close it without a change to the
RTL or the layout. Whether 1024 holds for every line choice was not
established: only the seeds above were run, and the states needed are a
property of the lines drawn. The testbench's other option, a recall phase
that keeps the model's choices within its limit, was not tried.

Not run: the sign-off command itself on the changed copy (its testbench is
the repository's, which stays locked), coverage and mutants with the copy.
