=====================================================
Run r15: clean rebuild and sign-off of release 1.2
=====================================================

1 Run
=====

Run r15 rebuilds the released design from a fresh clone of commit
9107ed9, with ``build/`` linked to an empty cache folder, by one ``make
final`` on a machine with 15 cores and 48 GiB (eight threads a stage,
fourteen for detailed routing and the routed ECO rounds). The RTL is the
one frozen at commit 547154c and the flow is that of commit 510d38b,
unchanged since, so this is the first time that one ``make`` from a clean
checkout has built the final database that the releases describe. Runs
r13 and r14 reached theirs in two steps: r13 rebuilt every stage up to
the first routed ECO from a clean ``build/``, and r14 added the two
closure stages of commit 510d38b on r13's folder.

The clone was then brought up to commit ab0d8eb, which changes no
stage input (section 2 changes the testbench and the macro models only),
and ``make signoff SIGNOFF_FLAGS=--record`` judged the final database
there. No stage was redone.

2 SRAM clock check
==================

Three mutants of run r14's draw survived sign-off's ``mutants`` check, and
each holds an SRAM clock gate open: survivor 11 (``rtl/voq_ram.sv``, the
read gate of bank 2 with ``!rst_n`` stuck at 1), survivor 12
(``rtl/clock_gate.sv``, the test enable of calendar copy 0 part 0 stuck
at 1) and survivor 13 (``rtl/cal_ram.sv``, ``!rst_n`` inverted in the
gate of calendar copy 0 part 2). A gate held open clocks the macro in
idle cycles, which the specification (section 2.1) rules out, but it
changes no value at any port, so no bench run could see it.

The macro simulation models now count every rising edge of a port clock
whose enable is low at that edge (``ren_in`` and ``wen_in`` of the queue
macros, ``ce_in`` of the calendar macros) in ``clock_check_pkg``, and the
testbench reads the count a quarter period after each core edge. An idle
edge is allowed only inside the core reset window of ``core_held``, from
the third edge after ``core_rst_n`` falls to the fourth after it rises,
which is where the synchronized reset holds the gate enables high. Any
other idle edge is a bench error. The testbench reads differences of the
count, never its start value, because gate-level runs start every
variable at random. The models take the package by import, because Icarus
Verilog does not accept a package variable as a target outside its
package.

On the unmutated design every bench run passes. The runs ``core_reset``,
``late_grant`` and ``reset_edges`` see 484, 198 and 457 idle edges, all
inside reset, and the other nine see none. The same counts come from
every gate-level run on the synthesized and the placed netlist (96 runs,
sign-off's ``gatesim`` on run r15's ``1_synth.v`` and ``3_place.odb``),
the four-state reset check passes (``XCHECK PASS``), and the scan shift
simulation of the placed netlist, which opens every gate on purpose,
builds and passes (``SCAN PASS``, 8 chains).

``signoff run signoff/inkberry_arb.toml --only lock,design,bench,coverage,mutants``
at commit ed4978b, under its own output folder, 5 minutes 22 seconds:

::

    PASS  bench        16 of 16 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 321 s
            note: survivor 1 (all): rtl/request_matrix.sv:38: bank[4].u_voq_bank.arrival_valid[0] stuck at 0 ...
            note: survivor 7 (all): rtl/backpressure.sv:118: ... stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_backpressure.link[2].head
            note: survivor 94 (control): rtl/reg_file.sv:79: '!init_busy' stuck at 1 in 'armed && request_seen && !init_busy', in the logic of u_reg_file.take

28 of 30 mutants of the whole draw and 19 of 20 in control logic are
caught. Survivors 11, 12 and 13 are each caught by the run
``ring_reset``, where the new check fails (the mutant's own ``.cmd``
file repeats it):

::

    11: [105.546 ns] ERROR 1 SRAM port clock edges with no access at core edge 90, outside reset
        checked: 318 idle SRAM port clock edges after the first reset, 318 of them outside reset
        BENCH FAIL: 318 errors
    12: [406.602 ns] ERROR 1 SRAM port clock edges with no access at core edge 346, outside reset
        checked: 455 idle SRAM port clock edges after the first reset, 455 of them outside reset
        BENCH FAIL: 455 errors
    13: [406.602 ns] ERROR 1 SRAM port clock edges with no access at core edge 346, outside reset
        checked: 455 idle SRAM port clock edges after the first reset, 455 of them outside reset
        BENCH FAIL: 455 errors

The ``mutants`` row of ``signoff/pending`` is removed, and with it the
output-hash stand-in (``scripts/mutant_hash.py``) that stood in for it.
Survivors 1, 7 and 94 keep their own rows. The bench runs take about
25 seconds of CPU together, within the 40 seconds that sign-off allows.

3 Stage by stage
================

The table compares each stage of r15 with runs r13 and r14, which share
its RTL, flow inputs and thread counts. The last column is an earlier
clean rebuild of commit 9107ed9 on another machine of the same kind,
whose figures were reported with it; its logs are not kept in this
project.

=================================  ================================  ================================  ================================
Stage                              r13 / r14                         r15                               earlier clean rebuild
=================================  ================================  ================================  ================================
synthesis, flat cells              94,976                            94,976                            94,976
placement, setup at SS             -78.1 ps                          -78.1 ps                          -78.1 ps
clock tree, setup / hold           -65.5 / +10.4 ps                  -65.5 / +10.4 ps                  -65.5 / +10.4 ps
global routing                     overflow cleared in round 3,      cleared in round 2,               cleared in round 2,
                                   1,182,500 um, -74.1 ps            1,183,147 um, -75.3 ps            1,183,147 um, -75.3 ps
repair stage                       -74.2 ps, 11,480 SLVT             -77.0 ps, 10,704 SLVT             -77.0 ps, 10,704 SLVT
detailed routing, extracted        -75.8 ps                          -81.6 ps                          not reported
first routed ECO, extracted        -28.5 ps                          -22.9 ps                          -26.3 ps
split                              35 buffers, 59 nets, -0.1 ps      34 buffers, 56 nets, +6.7 ps      40 buffers, 67 nets, +2.3 ps
register swaps                     4 registers, +11.7 ps             2 registers, +14.0 ps             6 registers, +14.5 ps
sign-off setup / hold              +11.7 / +8.9 ps                   +14.0 / +10.3 ps                  +14.5 / +10.5 ps
sign-off drop VDD / VSS            10.04% / 10.77%                   10.04% / 10.77%                   10.04% / 10.77%
=================================  ================================  ================================  ================================

Slacks before sign-off are the flow's own at SS with hold at FF
(``reports/*_summary.txt`` and ``reports/eco.txt``), on placement
estimates up to the clock tree, on global routes from global routing to
the repair stage (capacitance x1.4 in the repair stage) and on the flow's
extraction after detailed routing.

Stage times of r15 from the database dates: synthesis 6 minutes, floorplan
and grid 2, placement 33, clock tree 16, global routing 26, repair stage
17, detailed routing 47 (44 minutes 34 seconds in the router), first
routed ECO 32 (16 minutes 34 seconds of detailed routing after the
retry), second routed ECO 33, register swaps, final database and GDS
3. The whole ``make final`` took 3 hours 37 minutes (15:39 to 19:16).

4 Where the runs part
=====================

Global routing was run a second time on r15's clock-tree database
(``4_cts.odb``, the same SHA-256 as the flow's copy), with eight threads
and the same script, beside the repair stage. The log differs from the
flow's only in its run time and date, and the two ``5_1_global.odb``
files are byte for byte the same. Both clear the overflow after 29
congestion iterations of the first round and 11 of the second, and both
give ``[WARNING GRT-0273]`` on the same clock net, 1,183,147 um of wire
and the same layer usage. So global routing repeats itself exactly on
this machine, and r15 repeats the earlier clean rebuild through the
repair stage as well (the same 10,704 SLVT cells and -77.0 ps).

r13's global routing took three rounds, 1,182,500 um and one hour, from a
clock-tree stage whose figures are r15's to the tenth of a picosecond and
the cell (the same 4,833 hold endpoints). r13's logs were not kept, and
the router's log prints no overflow by iteration, so the iteration where
r13 parts cannot be read. What parts it is not the inputs, which no
commit between r13's flow (a573c13) and r15's changes for any stage up to
global routing, nor the thread count, which the stamps hold. The
difference lies outside the committed files: r13 ran on an earlier
machine of this kind, beside other runs, in an earlier session.

After detailed routing r15 and the earlier clean rebuild part as well
(-22.9 against -26.3 ps after the first routed ECO), from databases that
were equal at the repair stage. Detailed routing runs on fourteen
threads. A second detailed routing of r15's repair-stage database (the
same SHA-256), on fourteen threads at low priority beside sign-off, left
the same 70,306 markers after its first pass as the flow's, and was then
killed by the system (``Killed``, beside sign-off and the release run)
before its second pass ended. So whether detailed routing repeats itself
on one machine is not known.

The spread is therefore about 4 ps of setup at the first routed ECO and a
few buffers and registers in the closure stages. The closure stages
choose their nets and cells from the timing of the database in hand, so
they absorbed it: all three builds end with setup and hold met at every
corner and the same drop.

5 Routed ECO and DRT-1231
=========================

The first routed ECO stopped once more on ``[ERROR DRT-1231]``, this time
on two pins, the same scan-enable pin as in r13 and r14 and one more:

::

    [ERROR DRT-1231] Pin u_matcher.won_input\[147\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_matcher.request\[680\]_reg/SE does not have access point
    eco_route: 2 nets without pin access lose their wires, routing again

Both are ``SDFHx1_ASAP7_75t_L`` flip-flops in R180 orientation. Their
scan-enable nets (``net10879`` with 14 pins and ``net11028`` with 16) have
the same pins, cells and places before and after the ECO, and no cell
within 3 um on the flip-flop's row or the rows beside it moves or changes,
so neither the net nor a neighbour cell is touched by the ECO. What the
layout shows (``5_route.odb`` of r15) is this:

* The router's pin access gives the SE pin of this cell, in this
  orientation and track offset, one access point: on M1, 0.225 um from
  the cell's right edge (132.669, 72.243 for ``request[680]``). 946 of the
  1,896 R180 instances of the cell share it.
* The routed scan-enable net does not use that point. It reaches the
  pin's M2 bar from the bar's other end, with an M2 wire that starts
  0.036 um outside the cell and a via to M3.
* At ``request[680]`` the D pin's net has its V2 via at the end of the D
  pin's M2 bar, on the same M2 track as the SE access point and 0.058 um
  from it. At ``won_input[147]`` another net's M3 wire runs directly over
  the access point.

The ECO session computes pin access again (991 unique instances against
966 in the route stage) and routes with the untouched nets' wires fixed.
When a worker takes up the scan-enable net next to the changed nets, the
pin's only access point is boxed in by those fixed shapes, and the router
stops. It would explain why the same pin fails in every build if the D net's
via sits the same way in each, which could be checked on r15's databases
only. The router's internal state was not traced, so this is the likely
cause, not a proven one.

A fix for the next re-implementation is to ask the router for at least
two access points a pin (``-min_access_points 2`` of ``pin_access`` and
``detailed_route``) in the route stage and the ECO rounds, so that the
SE pin also gets the end of its M2 bar. It changes the inputs of the
route stage and of every stage after it, so it waits, and the retry in
``flow/eco_route.tcl`` stays until then.

6 Sign-off
==========

One whole ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in the
clone at commit ab0d8eb, beside ``make handoff`` and the second detailed
routing of section 4, took 57 minutes (3,099 s to the last check); the
figures are in ``runs/signoff.csv``:

::

    PASS  electrical   13 of 13 items passed, 1103 s
    PASS  slack        42 of 42 items passed, 1114 s
    PASS  power        4 of 4 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1194 s
            note: 68148 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1423 s
    OPEN  ir           0 of 2 items passed, 1531 s
            fail drop/VDD: 10.041 % (at most 3), 70.3 mV at bank[5].u_voq_bank.u_voq_ram.u_macro (211.81, 60.144)
            fail drop/VSS: 10.769 % (at most 3), 75.4 mV at bank[2].u_voq_bank.u_voq_ram.u_macro (20.38, 96.48)
    PASS  clocks       16 of 16 items passed, 2848 s
    PASS  routing      7 of 7 items passed, 3099 s
    SIGNOFF OPEN inkberry_arb (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits
folder beside it to compare with; it passes in the project's own
checkout (section 2's run). The other passing checks are design, size,
structure, placement, bench, grid, equiv, crossings, coverage, lvs,
macros, gatesim, parasitics, corners, rtl, exceptions, constrained, sdc
and goals. Worst slack from sign-off's figures (ps):

===============================  ==========  ==========  ==========
Figure                           SS          TT          FF
===============================  ==========  ==========  ==========
setup, func                      +14.0       +254.0      +387.0
setup, shift                     +174.8      +435.8      +578.4
hold, func and shift             +17.3       +13.4       +10.3
worst slew (ns, limit 0.32)      0.3088      0.2775      0.2774
===============================  ==========  ==========  ==========

No pin is over the capacitance limits (worst ``_162460_/Y``, 19.26 of
23.04 fF at FF). The worst slew is at the input of a buffer that the
``split`` stage added (``split_buf17921/A``). Sign-off's ``clocks`` check
reads the ``core_clk`` port registers within 22.1 ps of their mean at SS
(20.5 ps at FF, limit 58.8 ps) over 2,447 port registers. Coverage is
99.68% of lines and 99.58% of branches, as in r14.

The project's checks, run by the same target after sign-off, all passed:
``XCHECK PASS``, ``SCAN PASS`` (8 chains of the routed netlist, with the
new macro models), ``scripts/check_layout.py`` (utilization 60.54%, SLVT
10.24% with 10,884 of 106,336 cells, grid tracks 11.25% on M6 and 21.79%
on M7, nothing on M8, M9 or their vias), ``scripts/check_gds.py`` and
``CLOCK PASS`` (``core_clk`` port registers within 18.8 ps of their mean
at SS, limit 58.8 ps; mean insertion over all 12,756 registers 313.4 ps
at SS and 190.7 ps at FF, skew 42.4 and 39.9 ps; ``ring_clk`` 103.1 and
63.5 ps).

7 Power
=======

Sign-off's power at TT on the ``workload`` run is 113.53 mW
(``report.json``): macros 78.32, sequential 14.14, clock 12.77 and
combinational 8.30 mW by group. Its internal (42.73), switching (10.71)
and leakage (2.09 mW) figures are the Liberty power of the netlist, the
macros' Liberty power included, and add up to 55.53 mW. The total is that
sum plus the 58.00 mW that ``power.macro_mw`` of the locked limits adds for
the 14 macros (6 calendar macros at 3 mW and 8 queue macros at 5 mW), so
the macros' own Liberty power is 20.32 mW. r14's figures (113.5 mW, 55.5
mW of Liberty groups) split the same way.

8 Hand-off views
================

``make handoff`` rebuilt every view from this database in the clone, and
``scripts/check_views.py`` passed every item (``all views agree``): 2,586
signal pins in every view, the die size, the port budgets (arrival inputs
337.1 of 646 ps, grant and XOFF outputs 517.6 of 706 ps, egress outputs
312.9 of 586 ps, ring inputs 562.6 and outputs 194.3 of 5,000 ps), both
constraint views, and 12,894 scan flip-flops with all 16 scan ports. It
took 8 minutes.

9 Release run
=============

``signoff run signoff/inkberry_arb.toml --release -j 10`` in the clone at
commit ab0d8eb, under its own output folder, on the same final database,
started 16 minutes after the whole sign-off and run beside it (53
minutes):

::

    PASS  mutants      2 of 2 items passed, 1546 s
    FAIL  ir           0 of 2 items passed, 1647 s
            fail drop/VDD: 10.041 % (at most 3), 70.3 mV at bank[5].u_voq_bank.u_voq_ram.u_macro (211.81, 60.144)
            fail drop/VSS: 10.769 % (at most 3), 75.4 mV at bank[2].u_voq_bank.u_voq_ram.u_macro (20.38, 96.48)
    PASS  routing      7 of 7 items passed, 3174 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL inkberry_arb (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars fail the open ``ir`` row, the design's miss, and nothing
else. The whole sign-off had rewritten ``runs/signoff.csv`` 17 minutes
before this run ended, and ``record`` passes 17 of 17 items. ``lock`` is
not applicable in the clone, as in section 6; ``signoff run ... --only
lock`` in the project's checkout at commit ab0d8eb passes 2 of 2 items.
Release 1.2 (tag ``v1.2``) is the commit that records this run and the
whole sign-off of section 6.
