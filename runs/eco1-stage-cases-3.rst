eco1-stage-cases-3: bad starts for the router-marker and open-pin guards
========================================================================

Two guards of the ECO stage had no bad case: the one on the router's
markers after the ECO's routing, and the lookup of a named register's pin
that has no net. The runs below used the routed bank of
release 1.0.1 rebuilt on 2026-12-21 on a new machine (final DEF byte for
byte that of signoff-4, SHA-256 ``50929a9f...``), with the stage scripts as
committed in e6d27aa (``open_pin``: in the commit after it).

The new case
------------

``blocked_pin`` writes a copy of the routed bank with a routing obstruction
on M2 and on M3 over the ``D`` pin of ``stage2_writeback[0]``, bloated by
20 nm. The ECO moves that pin to a new net, which it routes anew, so the
router must reach the pin through the obstruction. It leaves a short
against the obstruction on M3:

.. code-block:: text

   violation type: Short
           srcs: net:eco1_writeback_0_y obstruction:
           bbox = (75.4560, 32.4910) - (75.4740, 32.5310) on Layer M3

and the stage stops with ``eco: the routed ECO has router markers, see
eco_drc.rpt``. The router changed the wiring of 16 signal nets besides the
ECO's (9 in the good run) and of no clock net, so the clock-wire guard,
which comes first, did not fire.

The first try ran the router to its default of 64 iterations, since the
short cannot be mended: 18 min 21 s, one thread busy. The stage now bounds
the ECO's detailed routing at four iterations (``-droute_end_iter 4``); the
ECO's own nets route clean in two (15 markers after the first pass, none
after the second). With the bound the case stops in 30 s, and the stage on
the real start writes the same final DEF as before (SHA-256
``25d99a79...``, as in signoff-4).

Antennas
--------

The guard also counted ``check_antennas``. The kit's technology LEF has no
antenna rules on any layer (no layer has a default or oxide-2 antenna rule),
so that count was zero by construction, as the route stages already say.
The stage now runs the antenna check only where a layer has rules, and
otherwise logs ``eco: antennas not checked: the technology LEF has no
antenna rules``; the antenna guard is therefore not exercised in this kit,
and no bad case can show it failing.

The open pin
------------

``open_pin`` disconnects the ``QN`` pin of ``stage2_valid``, one of the
register pins that the stage looks up by name, and the stage stops with
``eco: stage2_valid$_SDFF_PP0_/QN is not connected`` before it changes
anything.

All eight cases
---------------

Each case was written and run as ``make eco1-stage-cases`` does, and each
stopped with its own message:

.. code-block:: text

   missing_register   eco: no instance stage2_write$_DFF_P_
   seven_ways         eco: the write-back OR is built for eight ways
   shared_cone        eco: _07569_/A2 reaches ^g_way\[0\].u_way_ram.u_macro/(we_in|ce_in|wd_in\[[0-9]+\])$ and other pins
   clock_net          eco: the router changed the wiring of 1 clock nets
   two_update_active  eco: 2 nets carry update_active
   no_fill            eco: no free sites for eco1_ram_write_n
   open_pin           eco: stage2_valid$_SDFF_PP0_/QN is not connected
   blocked_pin        eco: the routed ECO has router markers, see eco_drc.rpt

``make signoff`` in signoff-6 (commit 9c7a536) ran the eight cases on its
own rebuilt bank: ``eco1-stage-cases: the ECO stage stopped on each of 8
bad starts with its message``.

Not covered by a case: the antenna guard, as above.
