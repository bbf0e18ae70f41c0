=====================================================
Runs r17 and r18: functional ECO 1 routed
=====================================================

1 Runs
======

Runs r17 and r18 build functional ECO 1 again on release 1.2's routed
database (run r15's ``6_final.odb``) with ``make eco_final``, on the
machine and in the folder of runs r15 and r16, with fourteen threads for
the routing session. The change, its review, the bench run
``full_collision`` and the copied cones are those of run r16 (record of
run r16, sections 2 and 3.1): 10,423 gates for 504 changed registers,
5,000 dead gates removed. Only the routing session
(``eco/eco1.tcl``, ``ECO_STEP=route``) and the closing step
(``eco/eco1_close.tcl``) differ.

2 Routing of the copied cones
=============================

2.1 Guides for the cones' nets
------------------------------

In run r16 the incremental global router gave no guides to the cones'
nets, which the edit session had made before ``global_route
-start_incremental``. A trial on r16's placed database showed the cause
and the cure, each on all 10,423 nets that had no guide:

.. code-block:: text

   reconnecting one pin of each net after -start_incremental:
   [INFO GRT-0009] rerouting 0 nets.                       10423 nets still without guides
   a fresh net takes the pins, the old net is destroyed, the fresh one takes its name:
   [INFO GRT-0009] rerouting 10423 nets.                   0 nets without guides, no overflow

The routing session now makes every net whose pins differ from the
release's again in that way, right after ``-start_incremental`` and
before the constraints and parasitics are read.

2.2 Run r17: wires taken as blockages
-------------------------------------

Run r17 renewed the 13,046 nets with new pins, and removed the wires of
the release's nets among them and of the registers' other nets later in
the session, before ``-end_incremental``. Global routing then took 20
minutes and ended congested (GRT-0115), where the trial, with no wires
removed, had none. The router takes the wires that it finds at
``-start_incremental`` as blockages and does not give their room back
when they are removed. Detailed routing ended clean, but 1,645 nets were
longer than 1.5 times their half perimeter plus 10 um, against 592 in
release 1.2, and a cone net of 59 um spread had 512 um of wire. The
extracted timing was far off:

.. code-block:: text

   after legalization       setup WNS    10.0 ps  TNS       0.0 ps at SS, hold WNS   10.1 ps at FF
   ECO routed, extracted    setup WNS -1050.3 ps  TNS  -13163.4 ps at SS, hold WNS   10.0 ps at FF
   slew pass 1: 268 ECO drivers of pins over their slew limit, 243 to SLVT

The worst path ran through ``eco1_n560``, a BUFx2 into eight loads with
96 fF of wire (448 um). Run r17's database was not signed off.

2.3 Run r18
-----------

Run r18 removes those wires before ``-start_incremental``: the 13,046
renewed nets and every other net but the clock of a register on one of
them, 15,145 nets, of which 4,722 had wires. Global routing then rerouted
13,911 nets in under a minute with no overflow:

.. code-block:: text

   [INFO GRT-0009] rerouting 13911 nets.
   Total          2673500        269211           10.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 197324 um

Detailed routing went from 47,682 violations after its first iteration
to none in 32 minutes. Against run r17, 792 nets are longer than 1.5
times their half perimeter plus 10 um (158 of them new nets of the
cones, ``eco1_*``), and the longest detour is 202 um, as in release 1.2.

3 Repair and closing
====================

Repair in the routing session now aims a quarter below the slew limit
and a fifth below the capacitance limit (``repair_design -slew_margin 25
-cap_margin 20``), since a routed cone net of run r16 read 379 ps. It
added 807 buffers in 343 nets, setup repair 52 and hold repair 6. The
closing step (``eco/eco1_close.tcl``) swaps to SLVT the ECO's drivers of
pins over a slew limit and, where such a net has new loads, a driver of
the release too: it swapped the release register
``u_reg_file.queue_xoff[13][2]_reg`` (SDFHx1) for its SLVT twin, whose
net ``_000914_`` read 333 ps. Its second pass found two more drivers.
The summary of the ECO stage reads:

.. code-block:: text

   after legalization       setup WNS   10.0 ps  TNS     0.0 ps at SS, hold WNS  10.1 ps at FF
   ECO routed, extracted    setup WNS  -66.0 ps  TNS  -276.0 ps at SS
   after threshold swaps    setup WNS    5.9 ps at SS, hold WNS 9.6 ps at FF
   electrical report of the closing step: no pin over a limit
   11288 cells added, 5000 removed, 0 moved; SLVT 11,002 of 111,977 cells

The frozen-check exceptions that the stage writes (``removed.toml``)
were equal to ``signoff/inkberry_arb_eco1_removed.toml``. ``make
eco_handoff`` built the ECO's views, and ``scripts/check_views.py``
found that all of them agree.

4 Sign-off
==========

A whole ``signoff run signoff/inkberry_arb_eco1.toml`` was started on
run r18's database and cut off after about nine minutes, when the
machine was replaced and the build folder with r15's and r18's databases
was lost. By then ``lock``, ``design``, ``size``, ``placement``,
``structure``, ``grid``, ``bench``, ``equiv``, ``coverage``,
``crossings`` and ``macros`` had passed, and ``frozen`` and ``lvs`` had
failed only because nothing failed under their pending rows:

.. code-block:: text

   nothing fails under the pending row inkberry_arb_eco1:frozen: remove the row
   nothing fails under the pending row inkberry_arb_eco1:lvs: remove the row

The other checks (among them ``routing``, ``parasitics``,
``electrical``, ``slack`` and ``goals``) had not reported. The pending
rows ``frozen`` and ``lvs`` are removed on this evidence, and
``routing``, ``parasitics`` and ``electrical`` on the stage's own reports
(no router violation, every cone net routed, no electrical miss), which
are not sign-off's; ``ir`` stays. Run r19 rebuilds release 1.2 and the
ECO on a fresh machine and judges both.

5 Picture
=========

The ECO's placement picture (``make eco_picture``: the added cells in
red, the removed gates in blue, over the release's cells) drawn from run
r18 is byte for byte the one of run r19, and is kept with run r19's
record (``r19_release13/eco1_cells.png``).

6 Not done
==========

* No whole sign-off and no release run finished on run r18's database.
* The cause of run r16's different repair between two routing sessions
  on one database was not traced.
