=====================================================
Run r16: functional ECO 1 and release 1.3
=====================================================

1 Run
=====

Run r16 changes the function of the released block after RTL freeze, as
an ECO on release 1.2's routed database (run r15's ``6_final.odb``). The
change settles the outcome of an arrival and a grant of one full queue
(16,383 cells) in one slot. Release 1.2 kept the arrival when its bank
merged the two reads and dropped it when the arrival was read before the
grant, so the outcome depended on the bank's other traffic. Release 1.3
judges the arrival full on the occupancy before its slot's grant, so it
is always dropped and counted in ``DROP_COUNT`` while the grant applies
(specification section 5.2, interface section 6).

The frozen RTL, testbench and flow stages are not edited. The RTL and
testbench change stands as ``eco/eco1.patch``, which ``make eco_src``
applies to a copy in ``build/eco1``. ``make eco_final`` then synthesizes
the patched copy with the flow's settings, finds the changed registers,
copies their fan-in cones into release 1.2's database, and places,
repairs, routes, fills and extracts the result (``eco/eco1.tcl`` and
``eco/eco1_close.tcl``). The build ran on the machine of run r15, in
the folder that holds r15's database, with fourteen threads for the
routing session.

2 Specification, review and bench
=================================

The outcome was chosen before the patch was written. An arrival is read
at edge 2 at the earliest and its queue's pair can become final as late
as edge 6, so a drop decided on the occupancy after the grant cannot be
made in every order. Judged on the occupancy as read, the test leaves
the decrementer out of the accept select of the increment, so it adds no
depth to the occupancy path. A dropped arrival read before the grant
writes an unchanged entry that the bank forwards to the grant's read,
and the request matrix's exact write gives both bits set at 16,382 and
16,383 alike.

The change was then reviewed against the specification by a reading
that had no part in it, with a bank-level probe of 808,704 cases
(``make eco_probe``): no error on the patched RTL, 831,840 on the frozen
RTL, every one a merged arrival kept at a full queue. Its six findings
are E1 to E6 in the Inkberry-ARB Design Review, section 7.

The testbench gains the run ``full_collision``, which shares a simulation
with ``reset_edges`` because sign-off allows twelve bench runs. It fills
queue (i, i) of inputs 16 to 31 (banks 4 to 7) to 16,383 cells in one fill,
then makes 44 collisions in four calendar rounds: the arrival read before
the grant at each of the four positions of a bank with the grant read 1,
2, 3 and 4 edges later, and merged with the grant at positions 1 to 3.
It checks every grant, ``DROP_COUNT``, ``MIX_COUNT``, ``TOTAL_OCCUPANCY``,
``GRANT_COUNT`` and every XOFF message against the bench's model. On the
patched RTL it passes:

.. code-block:: text

   collision round 0, iteration 4, input:arrival-grant read edges 16:2-3 17:m4 18:m5 19:m6 20:2-6 21:3-7 22:4-8 23:5-9 25:2-3 26:4-7 27:5-8 29:2-4 30:5-6
   collision round 3, iteration 1, input:arrival-grant read edges 16:2-3 17:m4 18:m5 19:m6 20:2-3 21:m4 22:m5 23:m6 24:2-3 25:m4 26:m5 27:m6 28:2-3 29:m4 30:m5 31:m6
   collisions: 44, 44 drops, 67 grants, 262179 cells queued
   BENCH PASS
   - Verilator: $finish at 211us; walltime 12.701 s; speed 16.585 us/s

On the frozen RTL (``make eco_bench_frozen``) it fails at the three
merged collisions of round 0, where the kept arrival sends an XON and an
XOFF and leaves the counters three short:

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 136 s
   [207136.377 ns] ERROR XOFF link 17 queue 17: unexpected message with on = 1
   [207137.553 ns] ERROR XOFF link 18 queue 18: unexpected message with on = 1
   [207138.729 ns] ERROR XOFF link 19 queue 19: unexpected message with on = 1
   [207275.637 ns] ERROR DROP_COUNT after collision round 0: register 041 reads 0000000a, expected 0000000d
   [207535.637 ns] ERROR TOTAL_OCCUPANCY after collision round 0: register 004 reads 00040016, expected 00040013

The reference model now tests fullness before the slot's grant, and its
checker counts drops. Its new full-queue run passes, and fails with the
old rule (the rule put back in a scratch copy of the model):

.. code-block:: text

   full queue it=6 slot 1: DROP_COUNT 1 against 4 arrivals at a full queue
   full queue it=6 slot 1: queue (1, 1) holds 16383 after its grant
   FAIL

On the ECO configuration, sign-off's ``coverage`` and ``mutants`` passed
before the layout was built: 28 of 30 mutants and 19 of 20 in control
logic caught, with survivors 1, 7 and 94 as in release 1.2.
