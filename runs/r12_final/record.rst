==================================================
Run r12: routed closure run of the gated RTL
==================================================

1 Run
=====

Run r12 takes the RTL frozen at commit 547154c through the flow of
commit 31e05a9. Synthesis, floorplan, grid, placement and the clock-tree
stage are run r11's: the build was started from a copy of r11's results,
and make reran nothing before global routing because the content stamps
of those stages did not change (the same RTL, scripts, constraints and
platform). Eight threads for every stage but detailed routing, which
runs on fourteen.

The route stage of r11 is split in three, each with its own database
and content stamp, so that a change to the repair or to detailed routing
restarts from the stage that changed:

==============  ========================  =====================================================
Stage           Database                  What it does
==============  ========================  =====================================================
``groute``      ``5_1_global.odb``        global routing on M2 to M7, critical nets first and
                                          resistance-aware
``grepair``     ``5_2_groute.odb``        design and timing repair on global-route parasitics,
                                          then an incremental re-route of the changed nets
``route``       ``5_route.odb``           detailed routing and fill
==============  ========================  =====================================================

2 Trials on run r11's databases
===============================

Each change was judged at global routing on r11's databases, with the
stage's commands, before it went into the flow.

=========================================  ==========  ============  ============  ==========
Trial (on r11's database)                  Setup WNS   Setup TNS     Hold WNS      Slew
                                           (ps, SS)    (ps, SS)      (ps, FF)      violators
=========================================  ==========  ============  ============  ==========
r11's global routes (reference)            -348.1      -29,644.2     +1.9          not read
r11's routes, ``repair_design``            -208.6      -13,636.4     +1.9          .
r11's routes, then ``repair_timing`` to    -12.5       -229.5        not read      not read
10 ps margin, stopped after 730                        (endpoint)
iterations (about 65 minutes)
global route from r11's clock-tree         -16.3       -80.0         +3.9          1,445
database, critical nets 10%,
resistance-aware
the same, ``repair_design`` and an         -90.7       -2,974.9      +6.3          305
incremental re-route with the router's
default options
the same, incremental re-route with the    -11.5       -26.8         +6.5          none
first route's options
=========================================  ==========  ============  ============  ==========

On r11's own global routes, ``repair_design`` took the worst slack from
-348.1 ps to -208.6 ps with its new nets still on placement estimates,
and ``repair_timing`` then worked through 501 endpoints at about ten
iterations a minute, slowing as it went; it was stopped after 730
iterations with -12.5 ps left (total -348.3 ps over all paths, -229.5 ps
over endpoints). Routing the tenth of the nets with the least slack
first, with the resistance-aware option, changed the global routes
themselves: 54 minutes (against 45), the same three rounds of congestion
iterations, overflow 0, 1,190,810 um of wire against 1,199,689 um, and
more of the wire on the upper layers:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              499264        306099           61.31%             0 /  0 /  0     (r11: 63.65%)
    M3              904306        467963           51.75%             0 /  0 /  0     (r11: 53.99%)
    M4              881798        429027           48.65%             0 /  0 /  0     (r11: 50.06%)
    M5              875023        189783           21.69%             0 /  0 /  0     (r11: 22.87%)
    M6              696825        286700           41.14%             0 /  0 /  0     (r11: 37.14%)
    M7              622880         25264            4.06%             0 /  0 /  0     (r11:  0.74%)

The worst net of r11 (section 5 of its record) no longer stands on the
worst path; the worst path on these routes runs from an arrival port's
``valid`` register to a bank's ``grant_output_select`` register, 16.3 ps
short. The 1,445 pins over the 0.32 ns slew limit belong to 142 nets
that ``repair_design`` buffers.

Those new buffer nets then need routes. Each ``global_route`` call sets
its options afresh, and with the router's defaults (no resistance-aware
routing) the incremental route put them on the resistive lower layers:
setup fell to -90.7 ps and 305 pins went over the slew limit, one of them
a 56-load net at 463 ps. Giving the incremental call the first route's
options left -11.5 ps, -26.8 ps of total and no slew violation.

3 Global routing and repair of r12
==================================

The ``groute`` stage repeated the trial exactly (same inputs, same
figures: -16.3 ps, -80.0 ps, hold +3.9 ps, 54 minutes). A first form of
``grepair`` (commit 07b9460) also repaired setup to a 20 ps margin on
these parasitics; its ``repair_timing`` on 112 endpoints had not printed
its first progress line after 55 minutes and was stopped; the
stage leaves setup to the routed ECO's threshold swaps (commit 31e05a9).
The stage's own summary (``reports/grepair_summary.txt``):

::

    global routes                      setup WNS   -16.3 ps  TNS     -80.0 ps at SS, hold WNS    3.9 ps at FF
    after repair_design                setup WNS   -16.3 ps  TNS     -80.0 ps at SS, hold WNS    3.9 ps at FF
    design repair re-routed            setup WNS   -11.5 ps  TNS     -26.8 ps at SS, hold WNS    6.5 ps at FF
    after hold repair                  setup WNS   -11.5 ps  TNS     -26.8 ps at SS, hold WNS   10.1 ps at FF
    hold repair re-routed              setup WNS   -11.5 ps  TNS     -26.8 ps at SS, hold WNS   10.1 ps at FF

``repair_design`` inserted 261 buffers on 143 nets and resized 6 cells;
hold repair inserted 8 buffers for 8 endpoints. The incremental routes
left no overflow, and the antenna check found no violation (the kit
states no antenna rules). The stage took ten minutes.

4 Detailed routing
==================

Detailed routing started at 06:40 on fourteen threads from the repair
stage's database. Markers after each pass (``reports`` of the stage;
elapsed minutes from the router's own lines):

=====  ==========================  =========  =========
Pass   Kind                        Markers    Minutes
=====  ==========================  =========  =========
1      whole die                   54,108     20.1
2      whole die                   11,402     17.8
3      whole die                   9,506      18.1
4      whole die                   321        8.0
5      whole die                   69         1.4
6      tiles with markers          25         9.4
7      tiles with markers          13         61.0
8      tiles with markers          12         14.4
9      stubborn tiles              0          3.5
=====  ==========================  =========  =========

The first three passes were slower than r11's (13 minutes for its first
pass), and about 5,000 more markers stood after the first; the upper
layers carry more of the wire than in r11 (section 2). In the seventh
pass one worker went on alone for most of the hour: from 07:59 to 09:00
the router printed nothing, one thread ran, and a stack sample of that
thread (``gdb``, 08:21) showed it in the maze search of one net
(``FlexGridGraph::search`` under ``FlexDRWorker::routeNet``). The
thirteen markers after the seventh pass, by the router's own table:

::

    Viol/Layer          M2     M3     V3     M4     M5
    Corner Spacing       2      2      0      2      1
    CutSpcTbl            0      0      1      0      0
    Metal Spacing        0      1      0      0      0
    Short                2      2      0      0      0

The ninth pass, the router's last resort on the tiles that keep their
markers, cleared all twelve in three and a half minutes. Detailed routing
took 2 hours 48 minutes in all, and the stage placed 441,039 filler
cells. Wire at the end: 979,691 um and 1,405,949 vias (after the seventh
pass M2 113,364, M3 187,638, M4 224,851, M5 86,529, M6 247,944 and M7
119,337 um). M6 and M7 carry 38% of the wire, against 8% in run r07,
which is the resistance-aware routing at work (picture below, M7 in
pink).

.. image:: final.png
   :width: 480
   :alt: routed layout of r12

The picture is the final stage's ``reports/final.png`` of r12 (supplies
left out).

5 Sign-off checks on the synthesized netlist
============================================

While detailed routing ran, the sign-off checks that need no layout were
run on r12's synthesized netlist of the gated RTL (``signoff run
--only bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings``,
its own output folder; this is no sign-off):

::

    PASS  size         2 of 2 items passed, 48 s
    PASS  bench        16 of 16 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 261 s
    ERROR gatesim      12 of 13 items passed, 438 s
            error final/build: files.odb: there is no file build/inkberry_arb/6_final.odb
    OPEN  mutants      1 of 2 items passed, 591 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    ERROR equiv        0 of 1 items passed, 48 s
            error run: files.odb: there is no file build/inkberry_arb/6_final.odb

``rtl``, ``structure`` and ``crossings`` stopped at once for the same
missing file. The gate-level simulation of the synthesized netlist
passed every run; its item on the final netlist, equivalence, and every
layout, timing, power and drop check need the routed database and were
not run.

6 Side run with six passes
==========================

So that the ECO stage's extracted timing could be read before the
session ended, a copy of the build ran the same route stage with
``-droute_end_iter 6`` and a marker report after every pass, from the
same repair-stage database and on the same fourteen threads. It
repeated r12's passes marker for marker (54,108, 11,402 and 9,506) and
was stopped in its fourth pass once r12's own routing had ended; it
decided nothing.

7 Extracted timing and the ECO
==============================

The ECO stage extracts the routed database with the platform's RC rules
and swaps LVT cells to their SLVT twins on every path within 10 ps of
failing, eight passes at most, then on the drivers of nets over the slew
limit (``reports/eco.txt``):

::

    before (extracted)           setup WNS  -132.1 ps  TNS -19169.4 ps at SS, hold WNS    5.9 ps at FF
    setup pass 1: 638 endpoints within 10.0 ps, 2324 cells to SLVT
    setup pass 2: 89 endpoints within 10.0 ps, 276 cells to SLVT
    setup pass 3: 50 endpoints within 10.0 ps, 135 cells to SLVT
    setup pass 4: 39 endpoints within 10.0 ps, 47 cells to SLVT
    setup pass 5: 34 endpoints within 10.0 ps, 47 cells to SLVT
    setup pass 6: 30 endpoints within 10.0 ps, 26 cells to SLVT
    setup pass 7: 28 endpoints within 10.0 ps, 18 cells to SLVT
    setup pass 8: 27 endpoints within 10.0 ps, 6 cells to SLVT
    after setup swaps            setup WNS   -88.0 ps  TNS   -484.7 ps at SS, hold WNS    5.9 ps at FF
    slew: 61 net drivers to SLVT
    cells swapped to SLVT: 2940; SLVT cells now 4564 of 104277

Extraction made setup 120.6 ps worse than the global routes after the
repair stage (-11.5 ps), against 43.5 ps in run r06, and 638 endpoints
fail. The swaps left 27 endpoints within the margin and -88.0 ps, so the
ECO does not close setup; hold at FF keeps +5.9 ps. SLVT cells are 4.4%
of the cells, far under the 28% bar.
The worst path on those parasitics after the swaps (OpenSTA on the final
database with the ECO stage's SPEF, which the swaps leave valid since no
wire changed) is in the matcher's iteration loop, 87.7 ps short:

::

    Startpoint: u_matcher.request[21]_reg
    Endpoint: u_matcher.request[186]_reg
    Fanout    Cap   Slew  Delay   Time   Description
        34   63.8   58.0   36.4 1024.5 ^ place2159/Y (BUFx10_ASAP7_75t_SL)
                   285.0   93.9 1118.4 ^ _148526_/B (NOR2x1_ASAP7_75t_SL)
        21   69.5  126.5   38.2 1220.7 v place1680/Y (BUFx5_ASAP7_75t_SL)
                   285.3   93.6 1314.3 v _148771_/B2 (AOI22x1_ASAP7_75t_SL)
         1   29.4  348.4  164.5 1478.8 ^ _148771_/Y (AOI22x1_ASAP7_75t_SL)
                   359.4   34.9 1513.7 ^ _148772_/B1 (OAI22x1_ASAP7_75t_SL)
                                1518.4   data arrival time
                                -87.7   slack (VIOLATED)

Three nets take 387 ps of it: two placement buffers' fanout nets with
about 94 ps of wire delay each, and a one-load net of 29.4 fF behind an
AOI22x1, whose output slew of 348 ps is over the 320 ps limit. The
paths of the ring port registers into ``u_reg_file`` (timed by
``set_max_delay``) have 120 ps to spare. Why extraction reads these nets
so much slower than the global routes did (their routed length against
their guides, and the via resistance of routes that climb to M6 and M7)
was not measured in this session.

8 Sign-off, views and release run
================================

``make handoff`` built every view from r12's final database in sessions
of their own (one a Liberty corner), and ``scripts/check_views.py``
passed every item (``doc/handoff.rst``, section 6). One whole ``make
signoff SIGNOFF_FLAGS=--record`` of the same database (started 09:51 at
commit a6070a9, whose flow files are those of 31e05a9; 4,032 s for its
longest check, ``routing``) gave:

::

    SIGNOFF FAIL inkberry_arb (not signed off): 24 passed; failed: slack, electrical; open: mutants, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failed classes, in the tool's lines:

::

    FAIL  electrical   1 of 13 items passed, 1071 s
            fail slew/func/SS: 703 pins over; worst _126228_/B 0.3915 ns (at most 0.32), _126226_/B 0.3915 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst _133000_/Y 29.75 fF (at most 23.04), _135150_/Y 24.67 fF (at most 23.04)
            fail slew/func/TT: 130 pins over; worst _126228_/B 0.4073 ns (at most 0.32), _126226_/B 0.4072 ns (at most 0.32)
            fail slew/func/FF: 141 pins over; worst _126228_/B 0.4378 ns (at most 0.32), _126226_/B 0.4377 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 1075 s
            fail setup/func/SS: -0.087713 ns (at least 0), u_matcher.request[21]_reg/QN to u_matcher.request[186]_reg/D; 18 of 26778 endpoints miss, by 0.4828 ns in all

Sign-off's setup figure equals the flow's own (section 7: -87.7 ps on
the same path); every other slack item passed: hold +6.5 ps at FF,
+9.1 ps at TT and +13.5 ps at SS, shift-mode setup +120.8 ps. The slew
misses appear only on extracted parasitics: on the flow's global routes
after the repair stage no pin was over the limit. That the cause is the
one behind the setup miss of section 7 is likely but was not measured. The capacitance misses are two
drivers, 2.5 fF and 6.7 fF over.

Before and after against run r07 (both by sign-off):

===============================  ==================  ==================
Figure                           r07                 r12
===============================  ==================  ==================
setup at SS                      +10.5 ps            -87.7 ps
hold at FF                       +0.5 ps             +6.5 ps
slew over 0.32 ns at SS          15 tie-net pins     703 pins
                                 (2.99 ns)           (0.39 ns)
static drop VDD / VSS            32.0% / 33.3%       10.03% / 10.75%
power at TT                      144.7 mW            113.1 mW
                                 (macros 110.2)      (macros 78.3)
port skew, core_clk, SS          16.7 ps             23.9 ps
clock insertion, SS              300 ps              314 ps
wire                             852,568 um          979,691 um
cells (sign-off's count)         101,994             104,924
===============================  ==================  ==================

The other 24 checks passed: ``lock``, ``design``, ``size``,
``structure``, ``placement``, ``bench``, ``grid``, ``equiv``,
``coverage``, ``crossings``, ``lvs``, ``parasitics``, ``macros``,
``corners``, ``gatesim`` (24 of 24), ``rtl``, ``drc``, ``power``,
``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``routing`` and
``goals``. The figures are in ``runs/signoff.csv`` (written by
``--record``).

The project checks that ``make signoff`` runs after the sign-off run all
passed on the same database: four-state reset (``scripts/xcheck.sh``),
scan shift through all 8 chains of the routed netlist
(``scripts/scan_shift.sh``), and the layout, GDS and clock checks:

::

    utilization_pct          59.67             -  PASS
    slvt_share_pct            4.35       <=28.00  PASS  (4564 of 104924 cells)
    grid_tracks_M6_pct       11.25       <=15.00  PASS  (46 straps over 2371 tracks)
    grid_tracks_M7_pct       21.79       <=25.00  PASS  (86 straps over 3561 tracks)
    shapes_M8                    0             0  PASS  (not in the technology)
    shapes_M9                    0             0  PASS  (not in the technology)
    core_clk   ss          2447      302.0      317.2      338.1       36.1       20.9       58.8  PASS
    ring_clk   ss           116      100.6      102.7      105.2        4.6        2.5      500.0  PASS

``signoff run signoff/inkberry_arb.toml --release`` (own output folder,
four cores, started at 09:55 beside it) applied the release bars, under
which an open item fails:

::

    FAIL  electrical   1 of 13 items passed, 1804 s
    FAIL  slack        41 of 42 items passed, 1807 s
    FAIL  ir           0 of 2 items passed, 2385 s
    FAIL  mutants      1 of 2 items passed, 3964 s
    SIGNOFF FAIL inkberry_arb (not signed off): 25 passed; failed: mutants, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its failures are the whole run's two failed classes and its two open
rows, with the same figures.

Sign-off's static drop of the routed gated design, fed only at the
strap ends (the tool's lines):

::

    OPEN  ir           0 of 2 items passed, 1426 s
            fail drop/VDD: 10.031 % (at most 3), 70.2 mV at bank[5].u_voq_bank.u_voq_ram.u_macro (211.81, 60.144)
            fail drop/VSS: 10.751 % (at most 3), 75.3 mV at bank[2].u_voq_bank.u_voq_ram.u_macro (20.38, 96.48)

Against run r07 (224 mV and 233 mV, 32.0% and 33.3%) the three
attempts together take the drop down by a factor of 3.2 and 3.1. The
routed figures are 10% and 9% above the flow's placement estimate of
r11 (63.6 mV and 68.9 mV), about as r07's were; at that ratio the 38.9 um
feed spacing of the integration notes would leave about 15.6 mV and
14.9 mV, within the 21 mV limit (an estimate, not a sign-off figure).

9 Not run or not checked
========================

The static drop of r12 was not analysed again with the flow's grid
analysis: its placement is r11's, whose figures stand
(runs/r11_final/record.rst, section 3). The positions of the markers
that stalled the seventh pass were not read (the router writes its
marker report only at its end, when none were left). ``scripts/clock_report.tcl`` counts 2,447 ``core_clk`` port registers
on r12; that count was not compared with sign-off's.

10 Next
=======

* Find why extraction reads the matcher's long nets so much slower than
  the global routes did: compare routed length and layers against the
  guides, and the via resistance of routes that climb to M6 and M7, on
  the worst path's three nets.
* Mend that at its cause (a repair margin on the global routes that
  matches the measured difference, or buffering of those nets), then
  the ECO, the whole sign-off, the project checks, the views and the
  release run on the database that meets setup.
* The seventh pass of detailed routing took an hour on one worker: find
  the net it searched, before the next run.
