=====================================================
Run r19: release 1.2 rebuilt and release 1.3 made
=====================================================

1 Run
=====

The machine of runs r15 to r18 was replaced, and its build folder with
them. Run r19 rebuilds release 1.2 and functional ECO 1 on the new
machine (15 cores, 48 GiB) from commit fcd0843, with ``build/`` linked
to an empty cache folder: ``make final``, with the ECO's synthesis and
cones (``make build/inkberry_arb_eco1/cones.tcl``) beside it, then
``make eco_final`` and ``make eco_handoff``. Thread counts are the
Makefile's (eight a stage, fourteen for detailed routing, the routed ECO
rounds and the ECO's routing session). No RTL, flow or ECO script
changed since run r18.

2 Release 1.2 rebuilt
=====================

Every figure that the flow reports at each stage equals run r15's
(record of run r15, section 4), so the rebuild repeats r15 stage by
stage:

==================================  ====================================
Stage                               r19, equal to r15
==================================  ====================================
synthesis                           93,351 cells
placement                           setup -78.1 ps at SS
clock tree                          setup -65.5 ps, hold +10.4 ps
global routing                      1,183,147 um, setup -75.3 ps
repair stage                        -77.0 ps, 10,704 SLVT
detailed routing, extracted         -81.6 ps, 0 violations
first routed ECO                    -22.9 ps after threshold swaps
split                               34 buffers, 56 nets, +9.1 ps
register swaps                      2 registers, +14.0 ps
==================================  ====================================

The whole ``make final`` took 3 hours 38 minutes (05:43 to 09:21),
with a CI run beside it for its first 15 minutes: synthesis and grid 8,
placement 39, clock tree 16, global routing 31, repair 19, detailed
routing 43, first routed ECO 30, split 28, register swaps, final
database and GDS 3. SHA-256 of the final netlist ``6_final.v``:
``f528f72f80e9fbc2639d...``, of ``6_final.def``:
``d99f73d3f67efe6f9b58...`` (first 20 digits), for comparison with later
rebuilds; r15's were not kept.

2.1 Sign-off of the rebuild
---------------------------

``signoff run signoff/inkberry_arb.toml -j 3`` on the rebuilt database,
beside the ECO stage, gave the verdict and figures of run r15:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1716 s
   SIGNOFF OPEN inkberry_arb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.013998 hold_slack_ns=0.010285 ... power_mw=113.53 ...

The sign-off tool is now version 1.6d, which counts 28 checks passing
where run r15's count was 26; ``mutants`` again leaves survivors 1, 7 and
94. This run did not use ``--record``.

3 Functional ECO 1
==================

3.1 Cones and edit
------------------

The ECO stage is run r18's (record of run r18): the patched RTL's
synthesis gave 93,231 cells, induction leaves 63 registers of
``voq_bank`` changed, 504 flip-flops in eight banks, and their fan-in
cones hold 10,423 gates on 10,423 nets with 1,642 leaves (1,401
flip-flop outputs, 240 read-data pins of the queue macros and
``scan_en``). The gates are copied into the rebuilt release 1.2
database under new names, the 504 D pins move to their new cones, and
5,000 gates left driving nothing are removed. The design has no spare
cells, so this is a base-layer ECO: new gates go into the rows, and cells
as well as wires change.

3.2 Placement, repair and routing
---------------------------------

The summary of the routing session (``eco1_summary.txt``) reads:

.. code-block:: text

   15145 nets of changed pins and of their registers, 4722 wires removed before global routing starts
   13046 nets with new pins made again for the incremental router
   cones placed                       setup WNS  -449.2 ps  TNS   -6006.0 ps at SS, hold WNS    5.3 ps at FF
   101627 cells and 98046 nets of the release held, 16838 cells on changed nets free
   after repair_design                setup WNS  -222.8 ps  TNS   -1560.4 ps at SS, hold WNS   -0.7 ps at FF
   after setup repair                 setup WNS    10.0 ps  TNS       0.0 ps at SS, hold WNS   -0.7 ps at FF
   after hold repair                  setup WNS    10.0 ps  TNS       0.0 ps at SS, hold WNS   10.1 ps at FF
   after legalization                 setup WNS    10.0 ps  TNS       0.0 ps at SS, hold WNS   10.1 ps at FF
   0 cells of the release moved

Repair added 807 buffers in 343 nets and resized 150 cells (``repair_design``),
52 buffers for setup and 6 for hold. Global routing rerouted 13,911 nets
(197,324 um) with no overflow on any layer, and detailed routing went
from 47,682 violations after its first iteration to none after the
seventeenth, with no DRT-1231 stop. The closing step (``eco1_close.tcl``)
extracted the routed database and swapped thresholds:

.. code-block:: text

   ECO routed, extracted              setup WNS   -66.0 ps  TNS    -276.0 ps at SS, hold WNS    9.6 ps at FF
   after threshold swaps              setup WNS     5.9 ps  TNS       0.0 ps at SS, hold WNS    9.6 ps at FF
   slew pass 1: 2 ECO drivers of pins over their slew limit, 2 to SLVT
   slew pass 2: 0 ECO drivers of pins over their slew limit, 0 to SLVT
   SLVT cells now 11002 of 111977

Every one of these figures equals run r18's, on a release database that
repeats run r15's at every stage, and the frozen-check exceptions that
the stage writes equal ``signoff/inkberry_arb_eco1_removed.toml``. The
ECO's placement picture (``make eco_picture``, ``eco1_cells.png`` in
this folder: added cells red, removed gates blue) is the same file, byte
for byte, as the one drawn from run r18, which is therefore not kept
there.

The ECO stage took 49 minutes (09:21 to 10:10): the edit and placement
session 1, repair 3, global and detailed routing 42, and the closing
step with its extraction and the GDS 4.

4 Sign-off of the ECO
=====================

``signoff run signoff/inkberry_arb_eco1.toml -j 8 --record`` on the
ECO's database, 56 minutes, with ``lock``, ``design``, ``size``,
``structure``, ``placement``, ``bench``, ``equiv``, ``grid``,
``frozen``, ``coverage``, ``lvs``, ``power``, ``crossings``, ``macros``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``gatesim``,
``rtl``, ``drc``, ``mutants``, ``exceptions``, ``clocks``,
``constrained``, ``sdc``, ``routing`` and ``goals`` passing:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1019 s
   SIGNOFF OPEN inkberry_arb_eco1 (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=14869 wire_length_um=1.0705e+06 power_mw=114.14 period_ns=1.176 setup_slack_ns=0.005899 hold_slack_ns=0.009621 ...

The only failing check is ``ir``, whose row is the one that release 1.2
has open; its tool lines are:

.. code-block:: text

   drop/VDD: 10.076 % (at most 3), 70.5 mV at bank[1].u_voq_bank.u_voq_ram.u_macro (20.38, 60.144)
   drop/VSS: 10.839 % (at most 3), 75.9 mV at bank[2].u_voq_bank.u_voq_ram.u_macro (20.38, 96.48)

``frozen`` passes against release 1.2's rebuilt database with 0 changes
to ports, pins, pin order, outline, placement and the clock tree and no
exception that matches nothing; ``equiv`` proves the final netlist equal
to the patched RTL's synthesis; ``gatesim`` runs the bench, with the new
run ``full_collision``, on both of the ECO's netlists (24 items). The
goals on the ECO's own figures:

.. code-block:: text

   cells_added: 11288 (at most 12500)
   cells_moved: 0 (at most 0)
   nets_rerouted: 23772 (at most 25000)

The worst slew is 0.3102 ns at SS (``split_buf17921/A``, a buffer of
release 1.2's split stage, against 0.3088 ns in release 1.2) and the
worst load 19.51 of 23.04 fF at SS. ``make eco_project_checks`` on the
ECO's database and sign-off's SS parasitics passed: ``XCHECK PASS``,
``SCAN PASS`` (8 chains), utilization 62.25%, SLVT 9.77% (11,002 of
112,624 cells), grid tracks 11.25% on M6 and 21.79% on M7, no shape on
M8, M9 or their vias in the database or the GDS, and ``CLOCK PASS``
(``core_clk`` port registers within 18.6 ps of their mean at SS, mean
insertion delay 314.6 ps with 42.9 ps of skew; ``ring_clk`` 103.1 ps
with 4.1 ps). ``make eco_handoff`` built the ECO's views beside the
sign-off, and ``scripts/check_views.py`` read them against each other
and the final DEF.

5 Timing before and after
=========================

==========================  ==================  ==================
Sign-off figure             Release 1.2         Release 1.3 (ECO 1)
==========================  ==================  ==================
setup slack, SS             +14.0 ps            +5.9 ps
hold slack, FF              +10.3 ps            +9.6 ps
worst slew, SS              0.3088 ns           0.3102 ns
power, TT, ``workload``     113.53 mW           114.14 mW
cell area without macros    14,280 um2          14,869 um2
wire length                 980,474 um          1,070,480 um
static drop VDD / VSS       10.04% / 10.77%     10.08% / 10.84%
==========================  ==================  ==================

Release 1.2's column is run r15's and, equally, this run's rebuild.

6 Release run
=============

``signoff run signoff/inkberry_arb_eco1.toml --release -j 4 --out
build/signoff_eco1_release`` was started at 10:15 beside the whole
sign-off, the rebuild's sign-off and ``make eco_project_checks``. At
10:21 the kernel's out-of-memory killer stopped one of its Python
processes (12.3 GB resident) with the machine's 48 GiB taken, and the
run ended without a verdict after ``placement``; it gave no result.
It was started again alone at 12:08 with ``-j 12`` and ended in 45
minutes:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 829 s
   SIGNOFF FAIL inkberry_arb_eco1 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults

As release 1.2's release run, it fails on ``ir`` alone, so release 1.3
is not signed off. Release 1.2's release run (run r15) gave SIGNOFF FAIL on
``ir`` alone.

7 Not done
==========

* ``ir`` stays open, as in release 1.2: the chip plan's feed rows at most
  38.9 um apart are still needed (integration notes, section 3).
* The bench run ``full_collision`` on the frozen RTL was not run again
  on this machine; its failing record is run r16's (``make
  eco_bench_frozen``).
