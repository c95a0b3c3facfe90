bench-ways-1: the slice testbench at six and seven ways
=======================================================

``make bench-ways`` ran the twelve runs of ``design.json`` at six and seven
ways, each width at four threads, on the working tree that follows release
1.1 (commit e74a837), with ``tb/ways.patch`` applied to copies of the
reference model and the slice testbench. RTL, models of the memories and
the sensor, and the released testbench files are those of release 1.0.1.

.. code-block:: text

   bench-ways: 12 runs of design.json at 6 and 7 ways
   bench-ways: 6 ways in the banks, 6 in the model copy build/ways/6/tb/ref_model_pkg.sv
   bench-ways: 7 ways in the banks, 7 in the model copy build/ways/7/tb/ref_model_pkg.sv
   ways 6: 12 passed, 0 failed
   ways 7: 12 passed, 0 failed
   bench-ways: every run passed at 6 and 7 ways

Both widths took 19 s side by side. The random runs kept at most 40, 360
and 12 states of one set at six ways (seeds 1, 2 and 3) and 26, 216 and 40
at seven.

This is the third attempt. The first changed only the model's number of
ways and failed 7 of 12 runs at each width; the second, in release 1.0.1,
also passed over a pseudo-LRU victim past the last way and failed 3 runs at
six ways and 2 at seven, on the model's limit of 256 states and on the
errors run's sequences written for eight ways (tb/README.rst, Six and seven
ways). The patch raises the limit to 1024 and makes those two sequences loop
over the model's number of ways.

The same target with the model copy left at eight ways
(``make bench-ways MODEL_WAYS=8``) failed 8 of 12 runs at each width, so the
runs still see a model whose width differs from the banks'.

A variant of the patch that also cleared an injected error when an unblock
rewrites its way, as the specification's Errors section states and as the
model of ECO 1 does, passed the same 24 runs: with the errors run's
sequences kept within the set, no run reaches that fault of the released
model. The committed patch leaves it out, so that the copy changes only what
the width needs, and the fault stays listed in tb/README.rst.

Not run at six or seven ways: coverage, mutants, the command's sign-off,
synthesis and layout.
