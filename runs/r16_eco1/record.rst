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

3 ECO stage
===========

3.1 Cones
---------

Synthesis of the patched copy with the flow's settings gave 93,231
cells, 120 fewer than the frozen RTL's (``voq_bank``: 17,016 against
17,136 in eight instances). Induction on the bank's RTL before and after
(``eco/changed.tcl``) leaves 63 of its registers changed: the occupancy,
tail and XOFF bits (0 to 13 and 29 to 44) of ``write_entry`` and of
``update_entry``, which takes the update's result through forwarding,
and ``drop``, ``event_xoff`` and ``occupancy_decrement``. The head and
profile bits, ``occupancy_increment`` and ``mix`` are proved unchanged.
In eight banks that is 504 flip-flops.

``eco/cones.py`` walks back from each of their D pins in the new netlist
to flip-flops, macros and ports. The cones hold 10,423 gates on 10,423
nets, with 1,642 leaves: 1,401 flip-flop outputs, 240 read-data pins of
the queue macros and ``scan_en``. The gates are copied into release
1.2's database under new names (``eco1_c*``, nets ``eco1_n*``), each
changed register's D pin moves to its new cone, and the gates of the old
cones are swept back from the old D nets while they drive nothing: 5,000
gates are removed.

3.2 Placement, repair and routing
---------------------------------

Each new gate starts at the mean position of what it connects to, and
global placement of the new gates alone, at the flow's density of 0.60
with one site of padding and every other cell locked, spreads them
before legalization. The first attempts placed them by averaging only,
which left 51 bins of 5 um over 90% utilization (8 in release 1.2) and a
global routing of the changed nets that had not ended after 70 minutes.

Repair holds every cell and net of release 1.2 except those on a net
whose pins changed (101,627 cells and 98,046 nets held, 16,838 cells
free). The summary of the routing session (``eco1_summary.txt``) reads:

.. code-block:: text

   cones placed         setup WNS  -449.2 ps  TNS   -6006.0 ps at SS, hold WNS    5.3 ps at FF
   after repair_design  setup WNS  -186.3 ps  TNS   -1815.1 ps at SS, hold WNS    2.3 ps at FF
   after setup repair   setup WNS    10.2 ps  TNS       0.0 ps at SS, hold WNS    2.3 ps at FF
   after hold repair    setup WNS    10.2 ps  TNS       0.0 ps at SS, hold WNS   10.1 ps at FF
   after legalization   setup WNS    10.2 ps  TNS       0.0 ps at SS, hold WNS   10.1 ps at FF
   0 cells of the release moved
   2099 more nets of registers on changed nets
   15679 nets to route again, 4722 wires removed

These figures are on placement estimates for the changed nets and on
release 1.2's extraction for the rest.

Detailed routing stopped twice with DRT-1231 in its second iteration, on
pins of nets that it had not touched: ``update_entry[31]_reg/SE`` and,
after the retry, ``update_seq[1]_reg/SI``, both in bank 0, a changed
register and a leaf register. Each stop cost about ten minutes. The
stage now routes again every net but the clock of a register on a
changed net (2,099 more nets) and retries up to three times.

4 First sign-off of the ECO
===========================

The first complete database (``make eco_final`` at commit c68bd6a) was
judged by one whole ``signoff run signoff/inkberry_arb_eco1.toml``. The
logic of the ECO is right: ``equiv`` proves the final netlist equal to
the patched RTL's synthesis, register by register, and ``rtl``,
``gatesim`` (the new run on both of the ECO's netlists, from three random
starts and all ones), ``bench``, ``coverage``, ``mutants``, ``structure``,
``crossings``, ``placement``, ``grid``, ``macros`` and ``drc`` pass, and
``ir`` is open as in release 1.2. The layout is not:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 437 s
           fail listed: 1 frozen.except names that match no change: FILLER*
   FAIL  lvs          6 of 7 items passed, 546 s
           fail opens: 9243 of 113039 nets open: eco1_n394 (eco1_c379/Y on M1 at 175.159 101.286 um does not reach eco1_c535/A), ...
   FAIL  electrical   9 of 13 items passed, 793 s
           fail slew/func/SS: 9 pins over; worst eco1_c4535/A 0.3788 ns (at most 0.32), eco1_c4339/A 0.3788 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 795 s
           fail SS: 9243 of 112917 loaded nets have no or partial parasitics (unrouted or open?): eco1_n9785, ...

The fill cells are placed again under their old names and places, so
``FILLER*`` is no exception and is taken out of the list. The 9,243
open nets are new nets of the cones that have no wire at all. The
incremental global router tracks only the changes made after
``-start_incremental``, and the cones were copied in the edit session
before it, so only the nets that repair changed in the routing session
got guides, and the detailed router routed nothing else. Its own report
of no violation, and the flow's extraction (setup +11.4 ps at SS, hold
+8.7 ps at FF), counted those nets as wires of no length, and so did
``slack``, which passed. The slew misses are on the same unrouted nets.

A second routing session reconnected one pin of each of the 15,679 nets
before ``-end_incremental``, to mark them for the router. Its detailed
routing repeated the first one's violation counts iteration by iteration
(21,953, then 8, 7 and 7), so the marks changed nothing, and the session
was stopped. In a scratch session on the routed database, five of the
unrouted nets got no guides from the same steps. The ECO stage is not
closed, and the script says so where the marks stood.

5 Figures
=========

The table compares sign-off's figures of release 1.2 (run r15) with
those of the ECO's first database. The ECO's timing and power are read
with 9,243 nets unrouted, so they are not the figures of a finished
layout.

===============================  ==================  ===========================
Figure                           Release 1.2 (r15)   ECO 1, first database (r16)
===============================  ==================  ===========================
setup slack, SS                  +14.0 ps            +11.4 ps (unrouted cones)
hold slack, FF                   +10.3 ps            +8.7 ps (unrouted cones)
cells placed                     106,336             112,293
utilization                      60.54%              62.15%
power, TT                        113.53 mW           113.82 mW
static drop                      10.77% (VSS)        10.81%
cells added (goal at most        .                   10,957
12,500)
cells removed                    .                   5,000
cells moved (goal 0)             .                   0
nets rerouted (goal at most      .                   11,765
20,000)
===============================  ==================  ===========================

The goals pass, but the rerouted nets are counted on a layout that lacks
the wires of the cones, so that figure will rise once they are routed.
The sign-off run wrote its figures to ``runs/signoff.csv``; they were not
kept, since they describe an unfinished layout.

6 Not done
==========

* The ECO's layout is not closed, so its whole sign-off gives SIGNOFF FAIL
  on ``routing``, ``lvs``, ``parasitics`` and ``electrical`` beside the
  open ``ir``, and ``frozen`` failed on the ``FILLER*`` exception, which
  is now out and was not judged again. These stand in ``signoff/pending``.
  Release 1.3 was not made and no release run was made on the ECO's
  configuration.
* The next attempt copies the cones after ``global_route
  -start_incremental`` in the routing session itself, as the ECO recipe
  of the sign-off tool's notes has it, and keeps only the sweep of dead
  gates, which corrupted the heap with the timer loaded, in a session of
  its own.
* ``make handoff`` now builds the ECO's views too; they were not built
  in this run.
* The second routing session repaired differently from the first on the
  same edited database (473 buffers in 246 nets against 436 in 175 at
  ``repair_design``); the cause was not traced.
* An accidental ``make`` with ``THREADS=2`` during the sign-off rebuilt
  ``build/platform`` from this checkout's path, which changed
  ``platform.tcl`` and ``asap7.lyt`` (their paths only; the libraries,
  LEFs and GDS matched a fresh copy). ``make platform`` in run r15's
  clone then rebuilt it as r15 had it, and the synthesis stamp of
  release 1.2 matches again, so no stage of release 1.2 is redone. It
  also copied the patched sources again while the sign-off read them;
  the content was the same and every function check passed.
