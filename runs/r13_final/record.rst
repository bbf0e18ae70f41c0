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
``eco``             design repair, swaps and setup repair on      r12's threshold swaps alone left -88.0 ps
                    extracted parasitics with an incremental      and 703 slew pins
                    re-route, then threshold swaps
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
footprint. The routed ECO's ``repair_timing`` sizes them and legalizes
the resized cells.
