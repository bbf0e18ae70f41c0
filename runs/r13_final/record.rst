==================================================
Run r13: rebuilt closure run with scaled wire RC
==================================================

1 Run
=====

Run r13 rebuilds the gated RTL frozen at commit 547154c from a clean
``build/`` with the flow of commit 159f37e, on eight threads for every stage but detailed routing and
the routed ECO, which run on fourteen. Synthesis to placement repeat run
r11's figures (placement -78.1 ps on estimated parasitics). Three stages
change against run r12, each from a measured cause:

==================  ============================================  ==============================================
Stage               Change                                        Cause
==================  ============================================  ==============================================
``cts``             no setup repair after the tree                r11's repair to a 30 ps margin on placement
                                                                  estimates took 2 hours 20 minutes
``grepair``         wire capacitance x1.4 on M2 to M7, design     r12's extraction gave 37 to 46% more wire
                    repair with 10% margins, then LVT-to-SLVT     capacitance on the worst path's nets than the
                    swaps on every path within 20 ps              global-route estimate (section 3)
``eco``             design and hold repair on extracted           r12's threshold swaps alone left -88.0 ps
                    parasitics, threshold swaps and drive steps   and 703 slew pins; the paths left at the
                    on the paths within 10 ps, an incremental     repair stage had SLVT cells of the smallest
                    re-route, then threshold swaps on a new       drive (section 6)
                    extraction (flow of commit a573c13)
==================  ============================================  ==============================================

2 Mutant survivors against the unmutated outputs
================================================

Sign-off's mutants check of the gated RTL, run alone under its own
output folder on this commit's testbench, gave the same draw as before:

::

    OPEN  mutants      1 of 2 items passed, 789 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are 1, 7, 11, 12 and 13, and 94 of the control draw (19 of
20 caught). No mutant was proved equivalent or set aside; the help of
the check states that this analysis may not finish on a large design.
The testbench now prints an output hash before its verdict, folded from
every output port at each clock edge after reset, and
``scripts/mutant_hash.py`` (``make mutant_hash``) runs each survivor's
twelve bench runs from the check's mutant build and compares the hashes
with those of the unmutated design (mutant number 150):

::

    mutant     run                              hash              result
    150 (none) +test=workload                   3c66beee902ed4d8  reference
    1          +test=workload                   3c66beee902ed4d8  equal
    ...
    6 mutants judged over 12 runs, unmutated number 150
    MUTANT HASH PASS

Every one of the 72 survivor runs gave the unmutated hash. Judged as if
they had survived (``--also 0 --also 2``), two caught mutants differ,
one of them in a run whose bench passed:

::

    0*         +test=ring                       28dc3478dd97cdd4  differs
    2*         +test=random                     9e167d0415d798f0  differs, BENCH FAIL: 1104 errors
    MUTANT HASH FAIL: 6 of 108 runs failed or differ

So no run of the bench shows the six survivors at a port. This is no
proof of equivalence. The ``inkberry_arb:mutants`` row now gives its
reason as the tool's, since the clock-gate survivors are the kind that
the check replaces when its analysis finishes.

3 Cause of run r12's setup miss
===============================

On r12's routed database the worst path ran from
``u_matcher.output_open[16]`` to ``request[186]``. Its data arrival was
1,270.6 ps on the global-route estimate and 1,555.1 ps on the extracted
parasitics. The wire capacitance of its three longest nets, read from
both:

=====================================  ===========  ==========  ==========
Net (driver, loads)                    Global rt.   Extracted   Increase
=====================================  ===========  ==========  ==========
``net2158`` (BUFx10, 34 loads)         34.1 fF      46.7 fF     +37%
``net1679`` (BUFx5, 21 loads)          37.6 fF      54.8 fF     +46%
``_081121_`` (AOI22x1, 1 load, M6)     20.5 fF      28.4 fF     +39%
=====================================  ===========  ==========  ==========

The platform's layer capacitance, correlated on smaller designs, reads
about 40% low for this design's dense M4 to M7 routing, so every stage
from global routing on now times with it scaled by 1.4
(``flow/layer_rc.tcl``). Resistance is left as it is.

4 Setup repair after the tree
=============================

The clock-tree database, timed on placement estimates with the scaled
capacitance, misses setup by 264.6 ps (215.6 ps after design repair,
which buffered 664 nets). Two ways of taking setup were tried on copies
of that database, four to six threads each, beside global routing:

===========================================  ==============  ==========  ===========
Trial (tree database, capacitance x1.4)      WNS (ps, SS)    Time        SLVT cells
===========================================  ==============  ==========  ===========
after ``repair_design``                      -215.6          2 min       1,064
``repair_timing -setup``, 10 ps margin,      -165.5          17 min,     not read
1,937 endpoints, stopped after 160 moves                     stopped
swaps of every path within 10 ps, 3 passes   +10.3           4 min       8,358 of
                                                                         105,049
===========================================  ==============  ==========  ===========

``repair_timing`` made about nine moves a minute, so a repair of all
1,937 endpoints would have taken hours. The swaps met setup in three
passes (1,937, 30 and 4 endpoints within the margin, 7,084, 164 and 30
cells swapped) with 8.0% of the cells SLVT, against the specification's
28%. The repair stage takes them with a 20 ps margin.

5 Placement, clock tree and global routing
==========================================

Synthesis (93,351 cells by unit), floorplan, grid and placement repeated
run r11: placement ended at -78.1 ps on estimated parasitics after its
repair, in one hour. The clock-tree stage, without its setup repair,
took 36 minutes, 30 of them in hold repair (4,833 endpoints); after it,
on placement estimates with the platform's wire RC, setup is -65.5 ps
(the figure r11's setup repair started from) and hold +10.4 ps at FF.

Global routing cleared its overflow in the third round of congestion
iterations, in one hour (r12: 54 minutes), with 1,182,500 um of wire:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              499271        298653           59.82%             0 /  0 /  0
    M3              904306        446220           49.34%             0 /  0 /  0
    M4              881798        417181           47.31%             0 /  0 /  0
    M5              875023        184598           21.10%             0 /  0 /  0
    M6              696825        303095           43.50%             0 /  0 /  0
    M7              622880         46062            7.40%             0 /  0 /  0
    global routes      setup WNS   -74.1 ps  TNS   -7748.9 ps at SS, hold WNS    5.2 ps at FF

These slacks are on the platform's wire RC. With the capacitance scaled
by 1.4 the same routes read -257.6 ps and -255,758.8 ps of total.

6 Repair stage
==============

Two first forms of the repair stage stopped in hold repair with
``[ERROR EST-0104] inconsistent parasitics state``, each after the
design repair had been run on placement estimates of the changed nets
(``est::set_parasitics_src placement``); setting the source back to
global routing before hold repair did not help. Their setup figures, all
on global routes with the capacitance scaled by 1.4, show how the swaps
must be judged:

=============================================  ==============  ==============
Step                                           Setup WNS (ps)  Setup TNS (ps)
=============================================  ==============  ==============
global routes                                  -257.6          -255,758.8
after ``repair_design`` (664 nets buffered)    -237.1          -167,865.5
first form: swaps on placement estimates of    +25.2           0.0
the swapped cells' nets, 4 passes
first form: the same after the incremental     -143.9          -27,663.5
re-route of the new buffers
second form: buffers re-routed first           -243.0          -149,659.8
second form: swaps, each pass timed on a       -74.8           -5,346.7
fresh global-route estimate, 8 passes
=============================================  ==============  ==============

A swap changes the cell on a net, and the estimator then times that net
from placement, which read the swapped paths about 180 ps fast here
(a trial on the global routes: +26.9 ps after the swaps, -159.1 ps once
estimated again from the routes). Each pass is therefore timed on a
fresh estimate, which takes about a minute. The passes then leave about
330 endpoints within the 20 ps margin whose cells are all SLVT already.

The stage now runs in run r12's order on the global-route source
throughout (design repair, re-route, hold repair, re-route), with the
swaps last. Its summary (``reports/grepair_summary.txt``):

::

    global routes (capacitance x1.4)   setup WNS  -257.6 ps  TNS -255758.8 ps at SS, hold WNS    1.3 ps at FF
    after repair_design                setup WNS  -237.1 ps  TNS -180612.3 ps at SS, hold WNS  -18.0 ps at FF
    design repair re-routed            setup WNS  -236.4 ps  TNS -142358.8 ps at SS, hold WNS  -10.4 ps at FF
    after hold repair                  setup WNS  -236.4 ps  TNS -142358.8 ps at SS, hold WNS   10.1 ps at FF
    hold repair re-routed              setup WNS  -236.4 ps  TNS -142358.9 ps at SS, hold WNS   10.1 ps at FF
    setup pass 1: 2261 endpoints within 20.0 ps, 7962 cells to SLVT
    ...
    setup pass 8: 301 endpoints within 20.0 ps, 25 cells to SLVT
    after threshold swaps              setup WNS   -74.2 ps  TNS   -5063.4 ps at SS, hold WNS   10.1 ps at FF
    SLVT cells 11480 of 105627

``repair_design`` buffered 904 nets (908 slew and 20 capacitance
violations on the scaled estimate, against 143 nets in r12) and hold
repair inserted 18 buffers. The stage took 31 minutes. 10.9% of the
cells are SLVT, within the specification's 28%.

The worst path left runs through the matcher's iteration loop, from a
grant arbiter's ``priority_mask`` register to ``output_open[10]``, with
fifteen cells, all SLVT, most of them of the smallest drive (``AND3x1``
at 175 ps of slew into 16 fF, ``OR4x1``, ``OR5x1``). It needs larger
cells, which the swaps cannot give, since a larger cell has another
footprint. The routed ECO steps them up a drive and legalizes the
resized cells (section 8).

7 Detailed routing
==================

The first detailed routing of r13 was stopped at the end of a session,
in its second pass. It was started again from the unchanged repair-stage
database and ran to the end on fourteen threads: 1 hour 40 minutes of
routing (1 hour 46 minutes for the stage, against 2 hours 48 minutes in
r12), 53,323 markers after the first pass, 10,675 after the second,
248 after the fourth and 0 at the end. Wire length 978,380 um, 1,420,874
vias.

8 Routed ECO
============

Trials before the run, on the repair stage's database with placement
estimates in a session of its own, decided the stage's form:

* ``repair_timing -setup`` took about 30 s an iteration (10 iterations
  in five minutes on one thread, 351 endpoints), so it was dropped.
* Threshold swaps made before a repair command stopped that repair with
  ``[ERROR EST-0104] inconsistent parasitics state``, so the swaps and
  drive steps come after ``repair_design`` and hold repair.
* The drive steps (``size_up_paths`` in ``flow/vt_swap.tcl``) took that
  trial from -152.0 ps to -122.3 ps of setup slack and from -12,488 to
  -3,345 ps of total with 598 cells.

The stage's summary on r13's extracted parasitics
(``reports/eco_route_summary.txt``), before the incremental re-route:

::

    extracted                          setup WNS   -75.8 ps  TNS   -1663.1 ps at SS, hold WNS    4.8 ps at FF
    after repair_design                setup WNS   -64.8 ps  TNS    -940.6 ps at SS, hold WNS    4.8 ps at FF
    after hold repair                  setup WNS   -64.8 ps  TNS    -940.6 ps at SS, hold WNS   10.2 ps at FF
    setup pass 1: 94 endpoints within 10.0 ps, 32 cells to SLVT
    ...
    after threshold swaps              setup WNS   -43.7 ps  TNS    -622.5 ps at SS, hold WNS   10.2 ps at FF
    size pass 1: 80 endpoints within 10.0 ps, 120 cells a drive step up
    size pass 2: 14 endpoints within 10.0 ps, 33 cells a drive step up
    size pass 3: 9 endpoints within 10.0 ps, 17 cells a drive step up
    size pass 4: 7 endpoints within 10.0 ps, 10 cells a drive step up
    ...
    after drive steps                  setup WNS     0.5 ps  TNS       0.0 ps at SS, hold WNS   10.2 ps at FF

``repair_design`` buffered 18 nets (26 buffers) and hold repair added 4
buffers. The last line times the resized cells on their old extracted
wires, before legalization moved them. 689 nets lost their wires and
were routed again (644 had detailed wires). Detailed routing stopped once
with ``[ERROR DRT-1231] Pin u_matcher.request\[680\]_reg/SE does not
have access point``, on a net next to a changed cell; the stage removed
that net's wires and routed again, as it is written to do.

After the re-route (37 minutes of detailed routing, including the stopped
first attempt; 0 markers at the end) and a new extraction, the swap stage
(``reports/eco.txt``):

::

    before (extracted)           setup WNS   -70.0 ps  TNS  -1121.9 ps at SS, hold WNS    8.9 ps at FF
    after setup swaps            setup WNS   -28.5 ps  TNS   -249.0 ps at SS, hold WNS    8.9 ps at FF
    slew: 0 net drivers to SLVT
    cells swapped to SLVT: 53; SLVT cells now 11613 of 105672

The drive steps did not hold once the resized cells were legalized and
their nets routed again: the extracted setup slack went from -75.8 ps
before the stage to -70.0 ps after it, where the steps on the old wires
read +0.5 ps. The swaps on the new extraction then left -28.5 ps. The
flow's slew report at SS (``reports/eco_slew_before.txt``) lists no pin.

The ECO stage took 69 minutes (20:24 to 21:33 with the GDS).

A note on the stamps: ``flow/vt_swap.tcl`` is an input of the repair
stage too, and gained the drive-step procedures after that stage had run.
The repair stage does not call them, so they change nothing it computes.
The first start of ``make signoff`` saw the new content and began the
repair stage again; it was stopped within two minutes, before it wrote a
database, but after it had rewritten the stage's log and summary. The
figures of that stage stand in section 6. The repair stage's database was
then given a new date so that make would keep it.

9 Paths left after the ECO
==========================

Timing of the final database on the flow's own extraction
(``5_eco_repaired.spef``, read for both corners in a session of its own,
one thread) leaves 20 endpoints below zero at SS, -28.5 ps at worst and
-249.0 ps in all, every one in the matcher: 17 start at two grant
arbiters' ``priority_mask`` registers (``output_port[0]`` bit 29 and
``output_port[30]`` bit 27) and end at ``output_open``, ``won`` or
``request`` registers; three start at ``request[533]`` and
``request[576]``. The worst path's largest delays are now wire delays and
loads, not small cells:

* a 28-load net driven by ``wire17870`` (``BUFx24``, 51.5 fF) gives its
  far load ``_155776_`` 159.5 ps of delay at 32.9 ps of slew, so about
  120 ps is the wire;
* ``_136376_`` (``OA222x2``, the largest drive of its function) drives
  26.2 fF at 154.5 ps of slew.

The drive steps cannot mend either. The next round needs the long net
split and buffered near its far loads (what ``repair_timing``'s buffer and
load-split moves do, were it fast enough here), or the matcher's two
arbiters placed nearer their loads.

10 Sign-off
===========

One whole ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=9`` at
commit d526b3b on the final database (``logs/signoff.log``; the figures
are in ``runs/signoff.csv``):

::

    FAIL  electrical   11 of 13 items passed, 1330 s
            fail slew/func/FF: 6 pins over; worst _155849_/A1 0.3248 ns (at most 0.32), _156040_/C1 0.3246 ns (at most 0.32)
            fail slew/shift/FF: 6 pins over; worst _155849_/A1 0.3248 ns (at most 0.32), _156040_/C1 0.3246 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 1335 s
            fail setup/func/SS: -0.028485 ns (at least 0), u_matcher.output_port[0].u_grant_arbiter.priority_mask[29]_reg/QN to u_matcher.output_open[20]_reg/D; 20 of 26778 endpoints miss, by 0.249 ns in all
    OPEN  ir           0 of 2 items passed, 1956 s
            fail drop/VDD: 10.042 % (at most 3), 70.3 mV at bank[5].u_voq_bank.u_voq_ram.u_macro (211.81, 60.144)
            fail drop/VSS: 10.767 % (at most 3), 75.4 mV at bank[2].u_voq_bank.u_voq_ram.u_macro (20.38, 96.48)
    OPEN  mutants      1 of 2 items passed, 1979 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  routing      7 of 7 items passed, 4973 s
    SIGNOFF FAIL inkberry_arb (not signed off): 24 passed; failed: slack, electrical; open: mutants, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The reasons of the two open rows, which repeat ``signoff/pending``, are
left out above.) Sign-off's setup figure and its 20 endpoints equal the
flow's own timing of the same database (section 9). Worst slack by
corner, from sign-off's timing tables: setup -28.5, +241.9 and +374.9 ps
at SS, TT and FF in func mode, +176.4, +435.7 and +576.9 ps in shift
mode; hold +16.4, +12.4 and +8.9 ps in both. The 6 slew pins at FF were
not traced to their drivers. The mutants draw is the same as in
section 2; the ``tool:`` row was tried again by this run and stays open.

The project's checks, run by the same target after sign-off, all passed:
``XCHECK PASS``, ``SCAN PASS`` (8 chains), ``scripts/check_layout.py``
(utilization 60.52%, SLVT 10.92% with 11,613 of 106,319 cells, grid
tracks 11.25% on M6 and 21.79% on M7, nothing on M8, M9 or their vias),
``scripts/check_gds.py`` and ``CLOCK PASS`` (``core_clk`` port registers
within 19.4 ps of their mean at SS, limit 58.8 ps).

``make handoff`` built every view from this database beside the
sign-off run, and ``scripts/check_views.py`` passed every item
(``doc/handoff.rst``, section 6).

A trial after sign-off, in a session of its own on two threads, read the
ECO's database with the flow's extraction for both corners, removed the
fillers and ran ``repair_timing -setup -setup_margin 5
-skip_gate_cloning -max_iterations 60`` on placement estimates for
changed nets (31 endpoints within the margin). It stopped with
``Signal 11 received`` in ``rsz::RepairSetup::repairSetup_Legacy`` right
after its first report line (iteration 0, -28.485 ps), so
``repair_timing`` cannot serve the next round on this database as it
stands; the cause was not looked into.

11 Release run
==============

``signoff run signoff/inkberry_arb.toml --release -j 10`` under its own
output folder, on the same final database after the whole sign-off
(a first start beside the sign-off run was stopped with it; this is the
second, complete run):

::

    FAIL  electrical   11 of 13 items passed, 1469 s
    FAIL  slack        41 of 42 items passed, 1473 s
    FAIL  mutants      1 of 2 items passed, 1778 s
    FAIL  ir           0 of 2 items passed, 1786 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL inkberry_arb (not signed off): 25 passed; failed: mutants, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars turn the two open rows (``ir``, ``mutants``) into
fails, and its ``record`` check compares the figures in
``runs/signoff.csv`` with the run's (17 of 17 pass). The electrical and
slack items are those of section 10.
