==================================================
Run r14: second routed ECO on run r13's database
==================================================

1 Run
=====

Run r14 takes run r13's routed ECO database (``5_eco.odb`` with its
extraction ``5_eco_repaired.spef``, flow of commit a573c13; every stage
up to and including ``eco`` is r13's, unchanged) through two new stages
of the flow of commit 510d38b, on fourteen threads for the re-route and
eight for the rest:

==================  ============================================  ==============================================
Stage               Change                                        Cause
==================  ============================================  ==============================================
``split``           buffers on the long nets of the paths         r13's paths left over the limit lost their
                    within 15 ps, legalized with every other      time on wire delay of wide nets and on one
                    cell locked; the changed nets routed again,   cell at its largest drive (section 3), which
                    a new extraction, threshold swaps             resizing cannot mend
``regswap``         the launching and capturing registers of      the swaps by name never found a register
                    the paths within 10 ps to SLVT, through       (section 5)
                    the timer
==================  ============================================  ==============================================

``final`` now reads the register-swap stage's database. Both new stages
are written so that ``make`` builds them from committed files; this run
built them on r13's ``build/`` folder, whose earlier stages were up to
date (their stamps did not change).

2 Tool rows tried again
=======================

Sign-off's mutants check was run alone again on this commit's RTL and
testbench, under its own output folder on four cores:

::

    OPEN  mutants      1 of 2 items passed, 727 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are the same (1, 7, 11, 12, 13, and 94 of the control
draw), and no mutant was proved equivalent, so the ``tool:`` row stands
as it is.

3 Paths left after the first ECO
================================

Timing of r13's final database with sign-off's own SPEF for each corner
(a session of its own, four threads) gives the same -28.5 ps as sign-off.
Of the 45 endpoints within 15 ps at SS, the wire delays over 12 ps on
their worst paths fall on a few nets. The net that every one of the
slew pins at FF loads, ``net17860``, is driven by ``wire17870``
(``BUFx24``) at (155, 65) um and reaches 28 loads spread over 108 to
148 um in x and 36 to 65 um in y, with 36.9 fF of wire: its far loads
arrive 75 to 103 ps after the driver with input slews of 300 to 325 ps at
SS. 24 of the 45 paths cross it. The others are request-matrix nets of
the same kind (``net1614``, ``net2158``, ``net1683``, ``net1675``, 20 to
34 loads over 60 to 120 um, up to 88 ps of wire delay) and the output of
``_136376_`` (``OA222x2``, the largest size of its function) into a
long two-load wire, 154.5 ps of slew, on 23 of the paths.

4 Second routed ECO (``split``)
===============================

``flow/load_split.tcl`` selects three kinds of net on r13's extraction:
nets on the worst path to an endpoint within 15 ps at SS whose load
arrives over 40 ps after its driver (``wire``), drivers on those paths
with output slews over 120 ps and no stronger size (``drive``), and nets
with an input slew over 280 ps at SS (``slew``; sign-off's limit is
320 ps at every corner, and on these nets FF read up to 5% above SS). A
``wire`` or ``slew`` net has its loads more than 20 um from the driver
grouped by k-means into clusters of about ten, each with an SLVT buffer at
its centre; a ``drive`` net gets a ``BUFx12f`` beside its driver. Each
split stays only if the slack through its driver rises by 1 ps or more
(for a ``slew`` net, if its worst load slew falls under 280 ps), the
design's worst slack does not fall, and hold at FF stays above 5 ps; the
changed nets are timed on placement estimates with the scaled
capacitance, the rest on the extraction. The stage's summary
(``reports/eco_split_summary.txt``, lines shortened):

::

    first ECO, extracted               setup WNS   -28.5 ps  TNS    -249.0 ps at SS, hold WNS    8.9 ps at FF
    candidates: 26 nets
    split _069044_  drive  1 buffers: driver slack -28.5 ->   4.3 ps, load slew 172.2 ->  84.0 ps, WNS -28.5 -> -28.2 ps: kept
    split net17860  wire   3 buffers: driver slack -28.2 ->  35.2 ps, load slew 324.8 ->  66.7 ps, WNS -28.2 -> -10.7 ps: kept
    split _081722_  drive  1 buffers: driver slack -10.7 ->  27.6 ps, load slew 221.5 -> 126.9 ps, WNS -10.7 ->  -6.9 ps: kept
    split net1614   wire   3 buffers: driver slack   1.1 ->  29.6 ps, load slew 264.0 -> 101.4 ps, WNS  -6.9 ->  -6.9 ps: kept
    split net2158   wire   3 buffers: driver slack  -6.9 ->  28.1 ps, load slew 274.2 ->  88.2 ps, WNS  -6.9 ->   4.4 ps: kept
    ...
    split _073441_  slew   1 buffers: driver slack  53.5 ->  41.1 ps, load slew 289.4 -> 281.7 ps, WNS   4.4 ->   4.4 ps: removed
    ...
    after buffering (35 buffers)       setup WNS     4.4 ps  TNS       0.0 ps at SS, hold WNS    8.9 ps at FF
    59 nets to route again, 24 wires removed

25 of the 26 splits were kept, with 35 buffers; hold at FF stayed at
8.9 ps throughout. Legalization moved only the new buffers. 59 nets lost
their wires or were new. Detailed routing stopped once with ``[ERROR
DRT-1231] Pin u_matcher.request\[680\]_reg/SE does not have access
point``, on the same untouched net as in r13's ECO, and the stage removed
that net's wires and routed again, as written: 2,174 markers after the
first pass, then 142, 33, 3, 1, 1 and 0, in 59 minutes with the stopped
first attempt (1 hour 21 minutes for the stage). On the new extraction:

::

    split, routed and extracted        setup WNS    -0.1 ps  TNS      -0.1 ps at SS, hold WNS    8.9 ps at FF
    setup pass 1: 4 endpoints within 10.0 ps, 16 cells to SLVT
    setup pass 2: 3 endpoints within 10.0 ps, 0 cells to SLVT
    after threshold swaps              setup WNS    -0.1 ps  TNS      -0.1 ps at SS, hold WNS    8.9 ps at FF
    SLVT cells now 11664 of 105707

The estimate before routing (+4.4 ps) was 4.5 ps above the extracted
figure. One endpoint was left, ``u_matcher.output_open[4]_reg``, at
-0.06 ps; its path's cells were all SLVT but the two registers, and the
swap passes found no further cell. No pin is over the slew or
capacitance limits in the stage's report on this extraction, and the
worst input slew at SS is 290.5 ps (``_140781_/A2``).

5 Register swaps (``regswap``)
==============================

The threshold swaps of every stage since r13 (``swap_to_slvt`` in
``flow/vt_swap.tcl``) look each cell up by its name in the database. A
register's database name keeps its bus index escaped
(``u_matcher.output_open\[4\]_reg``), so the lookup of the timer's name
returns nothing and the swap is skipped: no register on any path was
swapped, only combinational cells. A trial on the split stage's database
swapped the endpoint's register alone: setup +7.3 ps, hold unchanged
at +8.9 ps at FF, and 16.2 ps of hold on the register's own scan-out
path. Fixing ``vt_swap.tcl`` would change an input of the repair and ECO
stages and run them again, so a stage of its own
(``flow/eco_regswap.tcl``) swaps the launching and capturing registers of
the paths within 10 ps through the timer, each swap undone if it takes
setup down or hold at FF under 5 ps (``reports/eco_regswap.txt``):

::

    second ECO, extracted              setup WNS    -0.1 ps  TNS      -0.1 ps at SS, hold WNS    8.9 ps at FF
    pass 1: u_matcher.output_port[0].u_grant_arbiter.priority_mask[29]_reg to SDFHx1_ASAP7_75t_SL
    pass 1: u_matcher.output_open[4]_reg to SDFHx1_ASAP7_75t_SL
    pass 1: u_matcher.output_open[7]_reg to SDFHx1_ASAP7_75t_SL
    pass 1: u_calendar.reserved_input[15]_reg to SDFHx1_ASAP7_75t_SL
    regswap pass 1: 3 endpoints within 10.0 ps, 4 registers to SLVT
    regswap pass 2: 0 endpoints within 10.0 ps, 0 registers to SLVT
    after register swaps               setup WNS    11.7 ps  TNS       0.0 ps at SS, hold WNS    8.9 ps at FF

The final database has 35 more cells than r13's, the new buffers, and 55
more SLVT cells: the 35 buffers, 16 combinational cells of the split
stage's swaps and the 4 registers (11,668 of 105,707 core cells).
Shift-mode timing is not read by either stage; sign-off reads it
(section 6).

6 Sign-off
==========

One whole ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at
commit 510d38b on the final database, beside ``make handoff``
(``build/signoff/report.json``; the figures are in ``runs/signoff.csv``):

::

    PASS  electrical   13 of 13 items passed, 1037 s
    PASS  slack        42 of 42 items passed, 1039 s
    PASS  power        4 of 4 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 1152 s
            note: 68099 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed, 1260 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  ir           0 of 2 items passed, 1340 s
            fail drop/VDD: 10.042 % (at most 3), 70.3 mV at bank[5].u_voq_bank.u_voq_ram.u_macro (211.81, 60.144)
            fail drop/VSS: 10.768 % (at most 3), 75.4 mV at bank[2].u_voq_bank.u_voq_ram.u_macro (20.38, 96.48)
    PASS  clocks       16 of 16 items passed, 3706 s
    PASS  routing      7 of 7 items passed, 4358 s
    SIGNOFF OPEN inkberry_arb (not signed off): 26 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks are lock, design, size, structure, placement,
bench, grid, equiv, crossings, coverage, lvs, macros, gatesim,
parasitics, corners, rtl, exceptions, constrained, sdc and goals. Worst
slack from sign-off's timing tables (ps):

===============================  ==========  ==========  ==========
Figure                           SS          TT          FF
===============================  ==========  ==========  ==========
setup, func                      +11.7       +253.0      +384.0
setup, shift                     +176.4      +435.7      +576.9
hold, func and shift             +16.4       +12.4       +8.9
worst slew (ns, limit 0.32)      0.2905      0.2692      0.2682
===============================  ==========  ==========  ==========

The 6 slew pins of r13 at FF, all loads of ``net17860``, now see at most
0.2682 ns at FF; no pin is over the capacitance limits (worst
``_162460_/Y``, 19.92 of 23.04 fF at FF). Sign-off's ``clocks`` check
reads the ``core_clk`` port registers within 22.7 ps of their mean at SS
(21.2 ps at FF; limit 58.8 ps) over 2,447 port registers. Power at TT on
the ``workload`` run is 113.5 mW: macros 78.3, sequential 14.1, clock
12.8 and combinational 8.3 mW. Sign-off's internal (42.7), switching
(10.7) and leakage (2.1 mW) figures are the Liberty groups, 55.5 mW
together, and the total adds the 58.0 mW that ``power.macro_mw`` of the
locked limits gives the 14 macros (6 x 3 mW and 8 x 5 mW); run r15's
record, section 6, shows the sum in sign-off's report. Coverage: 99.68% of lines (621 of 623) and
99.58% of branches (235 of 236); not covered are ``rtl/ring_node.sv``
lines 219 and 220. The drop is r13's to the tenth of a millivolt: the
35 buffers add no current that shows at that precision.

The deck's markers that sign-off does not judge (``drc/violations.txt``,
77 of the die's 384 windows) by rule: V5.M6.AUX.2 30,325, V2.M3.AUX.2
17,269, V6.M7.AUX.2 5,943, V4.M5.AUX.2 3,963, M1.S.2 3,623, LIG.S.4-5
3,121, M4.S.5 1,746, M5.S.5 985, V1.S.4 476, LIG.LISD.S.7 288, M1.S.6
155, V0.S.1 83, GATE.ACTIVE.S.4 60, M4.S.3 34, M4.S.4 26 and M1.S.4-5 2.
r12's list by rule was not kept, so the rule that r12 did not show is
still not identified.

The project's checks, run by the same target after sign-off, all passed:
``XCHECK PASS``, ``SCAN PASS`` (8 chains), ``scripts/check_layout.py``
(utilization 60.54%, SLVT 10.97% with 11,668 of 106,354 cells, grid
tracks 11.25% on M6 and 21.79% on M7, nothing on M8, M9 or their vias),
``scripts/check_gds.py`` and ``CLOCK PASS`` (``core_clk`` port registers
within 19.4 ps of their mean at SS, limit 58.8 ps; mean insertion
314.4 ps at SS and 191.2 ps at FF, skew 41.9 and 39.4 ps; ``ring_clk``
102.3 and 63.0 ps).

The whole run took 73 minutes (4,358 s to the last check), against 83
for r13's.

7 Hand-off views
================

``make handoff`` rebuilt every view from this database beside sign-off,
and ``scripts/check_views.py`` passed every item: 2,586 signal pins in
every view, the die size, the port budgets (arrival inputs 337.9 of
646 ps, grant and XOFF outputs 526.2 of 706 ps, egress outputs 309.6 of
586 ps, ring inputs 551.6 and outputs 187.4 of 5,000 ps), both constraint
views, and 12,894 scan flip-flops with all 16 scan ports. Each timing
view is written in a session of its own with only its corner's Liberty
loaded, as before.

8 Before and after
==================

==============================  ==============  ==============  ==============
Figure                          r07             r13             r14
==============================  ==============  ==============  ==============
verdict                         OPEN            FAIL            OPEN
setup at SS (ps)                +10.5           -28.5           +11.7
hold at FF (ps)                 +0.5            +8.9            +8.9
slew over 0.32 ns               tie nets        6 pins at FF    no pin
static drop VDD / VSS           32.0% / 33.3%   10.04% / 10.77% 10.04% / 10.77%
power at TT (mW)                not compared    113.5           113.5
checks passing                  not compared    24              26
==============================  ==============  ==============  ==============

r07 is the ungated RTL in the upright outline (runs/r06_full/record.rst).

9 Release run
=============

``signoff run signoff/inkberry_arb.toml --release -j 12`` under its own
output folder, on the same final database after the whole sign-off and
its ``--record``:

::

    PASS  electrical   13 of 13 items passed, 1144 s
    PASS  slack        42 of 42 items passed, 1156 s
    FAIL  mutants      1 of 2 items passed, 1395 s
    FAIL  ir           0 of 2 items passed, 1493 s
    PASS  routing      7 of 7 items passed, 5256 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL inkberry_arb (not signed off): 27 passed; failed: mutants, ir; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars turn the two open rows (``ir``, ``mutants``) into fails;
every other check passes, and ``record`` finds the 17 figures of
``runs/signoff.csv`` equal to the run's. The run took 88 minutes.
Release 1.1 is the commit that records this run.
