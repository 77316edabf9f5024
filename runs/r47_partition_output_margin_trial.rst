r47 (trial, not kept): hold margin behind the partitions' outputs
=================================================================

A trial of one change to the tops' ECO round on r46's finished databases, run by
``make signoff SIGNOFF_ARGS="-j 7 --record"`` from a commit that is not in this repository's history.
It was not kept, and the README's figures stay those of r46.

Change tried
------------

In the hold rounds, registers whose hold paths run through a partition output within 10 ps got a pin
hold uncertainty of the clock's 10 ps plus 10 ps (the late-register margin is also 10 ps), as the SDC
does for late registers, so that the round would repair them to 15 ps through the partitions' timing
views (r46: revision B's ``u_read_port.g_lane[6].data_q[8]_reg`` read +7.6 ps through the bank
group's view and -1.0 ps in flat timing). The step found 0 such registers on revision A and 1 on
revision B when the round started.

Result
------

.. code-block:: text

                  hold round   its extraction               second round   final (flow)
   palisade_vrf   398 buffers  setup +14.6, hold -11.8 ps   97 buffers     setup +14.4, hold +1.0 ps
   palisade_vrf_b 404 buffers  setup  +0.3, hold -14.6 ps   76 buffers     setup  -0.2, hold +1.7 ps

   SIGNOFF PASS vrf_bank_group, vrf_compress (GDS unchanged), palisade_vrf_b (setup +18.1, hold +1.7 ps, port skew 55.8 ps)
   SIGNOFF FAIL palisade_vrf: 27 passed; failed: routing, drc (setup +18.0, hold +1.1 ps, port skew 60.0 ps)

   routing  Lef58EolKeepOut, Lef58SpacingEndOfLine and Metal_Spacing on M4: net5259 and net5521 at (180.180, 5.196) um
   drc      M4.S.2 (M4 horizontal spacing, 40 nm): 2 at (180.18, 5.20)

``net5259`` joins the compress partition's ``east_data[72]`` pin to a BUFx16f wire repeater, and
``net5521`` joins two BUFx12 repeaters; the round's detailed route reported no marker there. Every
project check passed, ``make flat-timing`` included (worst hold at FF +1.1 ps on revision A, +1.7 ps
on revision B).

The margin did what it was for, but revision A's round, whose results drift from run to run (r46),
left a spacing violation that its router did not report, so the change was not kept. Not tried: a
round that routes those two nets again alone, and running sign-off's routing check on the round's
database before the run is recorded.
