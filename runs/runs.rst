=====================
Inkberry-ARB Runs
=====================

1 Run table
===========

Every run of the flow that decided something is listed below. Slack is
setup at SS, 0.63 V, 100 C with the 5% derates and 35 ps uncertainty of
``func.sdc``, on ideal clocks with placement parasitics. A dash means the
stage was not reached, and "not run" means the figure was not measured.

=====  ===========================  ==========  =========  =============  ===========  =========  ==========  =========  ============
Run    RTL and flow                 Stage       WNS (ps)   TNS (ps)       Hold         Overflow   DRC          Cells      Area (um2)
=====  ===========================  ==========  =========  =============  ===========  =========  ==========  =========  ============
r01    RTL 3e29ccc, ABC default     synthesis   .          .              .            .          .           100,409    18,234
r02    RTL 3e29ccc, ABC default     placement   -187.5     not read       not run      not read   .           not read   20,571
r03    RTL 3e29ccc, ABC delay       placement   -1.5       -4.0           not run      0.193      .           108,205    20,336
r04    RTL 5aff29c, ABC delay       placement   +1.3       0.0            not run      0.195      .           98,320     19,494
r05    RTL 68d1f30, flow 7cd61b7    global rt.  -5.3       -6.4           +5.8         0          1,495       .          19,331
r06    RTL 68d1f30, flow 4ee4eaa    sign-off    -46.5      -228.5         +0.5         0          0           101,992    20,207
r07    r06 + ECO, flow e6826d4      sign-off    +10.5      0.0            +0.5         0          0           101,992    20,207
r08    r07's netlist, flow 728b894  grid anal.  not run    not run        not run      .          .           .          .
r09    r07's netlist, flow e0415c7  clock tree  +30.8      0.0            not run      0.194      .           .          19,377
r10    RTL 547154c, flow 7c24318    global rt.  +32.2      0.0            +10.9        not clear  .           .          19,434
r11    RTL 547154c, flow ed2a23a    global rt.  -348.1     -29,644.2      +1.9         0          .           .          19,365
r12    RTL 547154c, flow 31e05a9    sign-off    -87.7      -482.8         +6.5         0          0           104,924    20,437
r13    RTL 547154c, flow a573c13    sign-off    -28.5      -249.0         +8.9         0          0           106,319    14,270
r14    r13 + ECO, flow 510d38b      sign-off    +11.7      0.0            +8.9         0          0           106,354    14,278
r15    RTL 547154c, flow 510d38b    sign-off    +14.0      0.0            +10.3        0          0           106,336    14,280
r16    r15 + ECO 1, patched RTL     sign-off    +11.4      0.0            +8.7         .          9,243 open  112,293    14,834
r17    r15 + ECO 1, eco1 db746ab    ECO routed  -1,050.3   -13,163.4      +10.0        congested  0           not read   not read
r18    r15 + ECO 1, eco1 3c4b1a0    ECO closed  +5.9       0.0            +9.6         0          0           111,977    not read
r19    r15 rebuilt + ECO 1          sign-off    +5.9       0.0            +9.6         0          0           112,624    14,869
r20    RTL fc865c2, flow fc865c2    sign-off    +8.8       0.0            +0.6         0          0           105,997    14,271
=====  ===========================  ==========  =========  =============  ===========  =========  ==========  =========  ============

Cells are the synthesized netlist's for r01 and the placed design's,
taps left out, for r03 and r04. For r05 the slack is on global routes with
propagated clocks and estimated parasitics, hold at FF, and overflow is
global routing's; its area is the placed design's. DRC is the count left
by the detailed router (for r05 when the run was stopped). For r06 and
r07 slack is sign-off's, on parasitics extracted from the routed layout,
cells are the final design's without fill and taps, and area is the final
design's cell and macro area. Area is the placed design's cell and macro area
(``Design area`` of the detailed placer) for r02 to r04, and the netlist's
for r01. Overflow is global placement's routing overflow at its last
iteration. Hold is not timed before the clock tree. Run r08 is a set of
grid analyses of placed databases and times nothing; run r09 had a
hold margin of 20 ps and was stopped in the clock-tree stage, so its
slack is placement's. Run r10 was stopped in global routing with its
overflow not cleared; its slack and hold are the clock-tree stage's on
estimated parasitics, and its area is the placed design's. For run r11 slack and hold are on global routes with propagated
clocks and estimated parasitics, overflow is global routing's after its
congestion iterations, and area is the placed design's. For run r12, as
for r06 and r07, slack, hold, cells and area are sign-off's on parasitics
extracted from the routed layout (-11.5 ps, -26.8 ps and +10.1 ps on
global routes after the repair stage), overflow is that of global
routing and its incremental re-routes, and DRC is the count left by the
detailed router. Its whole sign-off gave SIGNOFF FAIL on ``slack`` and
``electrical``.
For run r13, as for r12, slack and hold are sign-off's on parasitics
extracted from the routed layout (-74.2 ps, -5,063.4 ps and +10.1 ps on
global routes with the wire capacitance scaled by 1.4 after the repair
stage), cells are the final design's core cells without fill
(``scripts/check_layout.py``) and area is sign-off's cell area without
the macros (r12 on that measure: 13,976.9 um2). Its
whole sign-off gave SIGNOFF FAIL on ``slack`` and ``electrical`` (6 pins
over the slew limit at FF).
Run r14 starts from r13's final database, and its figures are measured
as r13's: slack (-0.1 ps after the second ECO's re-route on the flow's
extraction, +11.7 ps after the register swaps) and hold are sign-off's,
cells are the core cells without fill and area is sign-off's cell area
without the macros. Its whole sign-off gave SIGNOFF OPEN, with only
``ir`` and ``mutants`` open.
Run r15 is a clean rebuild of the same RTL by one ``make final`` from a
fresh clone, with the flow of r14, and its figures are measured as r14's.
Its whole sign-off gave SIGNOFF OPEN with only ``ir`` open.
Runs r17 and r18 build functional ECO 1 on r15's database; their slack
and hold are the ECO stage's own on its extraction (r17 before, r18
after the closing swaps), cells are the stage's count, and r17's global
routing ended congested (GRT-0115). Run r19 rebuilds r15 on a new
machine, with the same figure at every stage, and builds the ECO on it;
its slack, hold and area are sign-off's and its cells
``scripts/check_layout.py``'s.
Run r20 builds release 1.4 from its RTL by the whole flow, and its
figures are measured as r19's.

2 Closure of the gated design, runs r10 to r14
==============================================

Run r07 (RTL 68d1f30) was the last signed run before the clock gates. Its
sign-off was SIGNOFF OPEN on ``ir`` and on ``electrical`` (slew of the tie
nets), with setup +10.5 ps at SS and hold +0.5 ps at FF
(``r06_full/record.rst``, section 5). The runs after it close the gated
design. Run r12, the first routed run of the gated RTL, failed sign-off on
setup and slew, run r13 on setup and on slew at FF, and run r14 gave SIGNOFF
OPEN. Each run's stages, causes and fixes stand in its record, and this
section keeps only what the records leave out.

2.1 Design and flow
-------------------

The RTL was frozen again at commit 547154c, which adds the closure plan's
29 clock gates on the SRAM clocks and on the calendar's entry and staging
registers. The outline is turned to 232.200 x 156.060 um (36,237.1 um2,
the goal on ``die_area_um2`` in the locked limits). The grid has paired
0.416 um M7 straps, 0.416 um M6 straps and 0.216 um M5 straps. The M5
straps were 0.504 um until run r10, whose global routing they congested
(``r10_final/record.rst``, section 3). The three measures against the
static drop were judged alone and together by the flow's grid analysis at
placement in run r08. With all three the drop is still about three times
the limit, also with every macro at exactly 3 mW or 5 mW, so the miss is
the design's. Feed rows inside the outline at most 38.9 um apart would
meet the limit, and the integration notes give them as a requirement on
the chip plan (``r08_grid/record.rst``, sections 2 and 3).

Since r07 the flow gives one tie cell to each constant pin, places the
SRAM clock gates at their macros and feeds them like the SRAM buffers, and
repairs hold to a 15 ps margin. It analyses the grid at placement
(``make ir_place``), drives placement by the global router's congestion
(from run r11), and ends with two routed ECO rounds, each with its
re-route, and a register-swap stage (from run r14).

2.2 Notes on the runs
---------------------

Run r11's detailed routing, still running when its record was written, was
stopped unfinished. With setup 348 ps short on the global routes it was
not expected to meet timing.

On run r12's database the DRC deck left 67,838 markers in 15 rules that
sign-off does not judge. On r14's it left 68,099 in 16 rules
(``r14_final/record.rst``, section 6), and the added rule was not
identified.

On run r13's extracted layout setup at SS was -75.8 ps, against -74.2 ps
on the global routes with the wire capacitance scaled by 1.4, so the
scaled capacitance predicted the routed timing within 2 ps. After the
routed ECO 11.0% of the cells were SLVT.

The 28 loads of ``net17860``, the wide net behind r13's slew pins at FF
that run r14's ``split`` stage buffered, spread over about 40 by 30 um.
Sign-off's internal (42.7 mW), switching (10.7 mW) and leakage (2.1 mW)
figures of r14 add up to the Liberty power of the cells and macros,
55.5 mW. With the 58.0 mW that sign-off adds for the 14 macros (6 x 3 mW
and 8 x 5 mW) they make up the 113.5 mW total, as sign-off's report of
run r15 shows (``r15_rebuild/record.rst``, section 7).

2.3 Sign-off and release runs
-----------------------------

The whole sign-off and the release run of each routed run of the gated
design are given below. The release run is ``signoff run
signoff/inkberry_arb.toml --release`` on the same final database, whose
bars fail an open row.

=====  ==============================  ==============================  ========================
Run    Whole sign-off                  Release run                     Release
=====  ==============================  ==============================  ========================
r12    FAIL (slack, electrical),       FAIL (slack, electrical, ir,    not cut
       24 checks passing               mutants), 25 checks passing
r13    FAIL (slack, electrical),       FAIL (slack, electrical, ir,    1.0, commit c02175c,
       24 checks passing               mutants), 25 checks passing     tag ``v1.0``
r14    OPEN (ir, mutants),             FAIL (ir, mutants),             1.1, commit e5b0783,
       26 checks passing               27 checks passing               tag ``v1.1``
r15    OPEN (ir),                      FAIL (ir),                      1.2, commit 0cac9ca,
       26 checks passing               27 checks passing               tag ``v1.2``
r19    OPEN (ir), 28 checks passing,   FAIL (ir), 29 checks passing    1.3 (ECO 1), tag
       ECO configuration; rebuilt                                      ``v1.3``
       release 1.2: OPEN (ir), 28
r20    OPEN (ir), 27 checks passing    not run                         1.4
=====  ==============================  ==============================  ========================

The ``ir`` row was open in every whole sign-off and the ``mutants``
row in the first three, and no release is signed off.

2.4 Project checks
------------------

The design is one flat level, so sign-off's own timing is its flat
timing. The project's checks (``scripts/``) cover what sign-off does not
measure: scan shift through every chain, four-state reset, utilization,
SLVT share, grid track share, the absence of M8 and M9, and clock skew and
insertion delay. ``scripts/selftest.sh`` shows each of them failing on a
bad input.

``scripts/clock_report.tcl`` first left out the scan ports' first and last
chain registers, and counted 2,435 ``core_clk`` port registers on r07's
database where sign-off counted 2,448 (``r06_full/record.rst``,
section 5). With them counted (commit d00eb6f) it gave 2,448 on r07's
database, and on r14's it counts 2,447, the same number as sign-off's
``clocks`` check.

2.5 Run time
------------

The time of each stage from a clean ``build/`` is given below, for run r13
up to its routed ECO and for the stages and sign-off of run r14.

====================================  ==========================================
Stage                                 Time
====================================  ==========================================
synthesis and grid (r13)              17 minutes
placement (r13)                       1 hour
clock trees (r13)                     36 minutes
global routing (r13)                  1 hour
repair on global routes (r13)         31 minutes
detailed routing (r13)                1 hour 46 minutes
routed ECO and GDS (r13)              69 minutes
second routed ECO (r14)               86 minutes
register swaps and GDS (r14)          3 minutes
whole sign-off (r14)                  73 minutes (4,358 s to the last check),
                                      beside the hand-off views
whole ``make final`` (r15)            3 hours 37 minutes, from an empty ``build/``
whole sign-off (r15)                  57 minutes (3,099 s to the last check),
                                      beside the hand-off views
====================================  ==========================================

Run r13's times were taken beside other runs. Run r15, with the machine's
15 cores to itself for the rebuild, needed 4 hours 34 minutes for the
rebuild and its sign-off, which fits in one working session
(``r15_rebuild/record.rst``, section 3). For that reason r13's detailed routing was started
twice (``r13_final/record.rst``, section 7), and r14 started from r13's
routed ECO database.

2.6 CI time
-----------

CI aims at 20 minutes. Its measured times are given below.

==========  ================================================  ==================
Commit      Conditions                                        Time
==========  ================================================  ==================
7b78ac4     clean clone with an empty HOME, beside run        31.6 min (1,896 s)
            r13's placement
2048787     synthesis with ABC's default script, beside run   26.1 min (1,567 s)
            r13's detailed routing
6453c51     the last landed commit when measured              24.3 min (1,459 s)
9107ed9     the last landed commit when measured              29.1 min (1,748 s)
29f9354     clean clone with an empty HOME, with the ECO      11.6 min (698 s)
            configuration's bench, no flow run beside it
fcd0843     clean clone with an empty HOME, beside run r19's  15.2 min (912 s)
            synthesis and placement
1b4be4c     clean clone with an empty HOME, beside run r20's  14.8 min (886 s)
            first routed ECO
==========  ================================================  ==================

At 7b78ac4 synthesis took 17 minutes of the run, 815 s of them in ABC's
delay script, and placement 8. The netlist of ABC's default script fills
53.69% of the core at the floorplan, so CI's floorplan check (55% within
0.5) failed on it, and the change was reverted. Up to 9107ed9 CI passed with
mutants open; from commit ed4978b its ``mutants`` check passes.

3 Records
=========

* ``r01_synthesis.rst``: first synthesis and the corrected planned size.
* ``r02_placement.rst``: first placement, 187.5 ps short in the matcher.
* ``r03_placement/record.rst``: placement within 1.5 ps of the period.
* ``r04_placement/record.rst``: placement met at SS with the shortened loop.
* ``r05_full/record.rst``: first full pass from the frozen RTL, stopped in
  detailed routing by a clock routing rule that the layers' width tables
  do not allow.
* ``r06_full/record.rst``: the first whole sign-off runs, r06 on the
  routed GDS and r07 after the threshold-swap ECO, with the routed layout
  picture and the tool's lines for each class of miss.
* ``r08_grid/record.rst``: the static drop of the three grid attempts,
  each alone and together, by the flow's grid analysis at placement, and
  the feed spacing that would meet the limit.
* ``r09_stopped/record.rst``: a rehearsal of the new grid, tie cells and
  hold margin on r07's netlist, stopped in hold repair.
* ``r10_final/record.rst``: the closure run of the gated RTL from a clean
  build, through the clock-tree stage, stopped in global routing by the
  congestion of the wider grid.
* ``r11_final/record.rst``: the gated RTL with 0.216 um M5 straps and
  placement driven by the global router's congestion, which located r10's
  overflow in the matcher; global routing cleared its overflow, with setup
  348 ps short on global routes; detailed routing was left running.
* ``r12_final/record.rst``: r11's clock-tree database routed with the
  critical nets first and resistance-aware, design and hold repair on
  global-route parasitics with a re-route that takes the same options
  (setup -11.5 ps, hold +10.1 ps on global routes), and detailed routing.
  Detailed routing ended clean after nine passes; on extracted
  parasitics setup is 132.1 ps short, 88.0 ps after the ECO; the whole
  sign-off fails on setup and slew, with the drop at 10.03% and 10.75%
  and the hand-off views built and in agreement.
* ``r13_final/record.rst``: the gated RTL rebuilt from a clean ``build/``
  with the wire capacitance scaled by 1.4 after global routing, as
  measured on r12's worst path, setup taken by threshold swaps instead of
  ``repair_timing`` (setup -74.2 ps on the scaled global routes, 10.9%
  SLVT), and the mutant survivors' output hashes; detailed routing clean
  in 1 hour 46 minutes, the routed ECO with drive steps, and the whole
  sign-off (setup -28.5 ps on 20 endpoints, 6 slew pins at FF).
* ``r14_final/record.rst``: r13's final database through a second routed
  ECO that buffers the long nets of the paths within 15 ps (35 buffers,
  59 nets routed again) and a stage that swaps the registers of the last
  paths to SLVT, which the swaps by name had never reached; the whole
  sign-off gives SIGNOFF OPEN with only ``ir`` and ``mutants`` open
  (setup +11.7 ps, hold +8.9 ps, no slew miss).
* ``r15_rebuild/record.rst``: the released design rebuilt by one ``make
  final`` from a fresh clone; the SRAM clock check that catches the
  clock-gate mutants; the stage-by-stage comparison with r13 and r14 and
  where the runs part; the cause of DRT-1231; the whole sign-off (SIGNOFF
  OPEN, only ``ir`` open, setup +14.0 ps, hold +10.3 ps), the power split,
  the hand-off views and the release run of release 1.2.
* ``r16_eco1/record.rst``: the first build of functional ECO 1, its
  logic signed off, its cone nets unrouted.
* ``r18_eco1/record.rst``: runs r17 and r18, the routing of the ECO's
  cones by the incremental router.
* ``r19_release13/record.rst``: release 1.2 rebuilt on a new machine and
  release 1.3 made and signed off (SIGNOFF OPEN, only ``ir``), with the
  ECO's placement picture.
* ``r20_release14/record.rst``: release 1.4 built by the whole flow from
  the RTL with functional ECO 1 and the ring access changes; the split
  stage's open nets and the register swaps' pass limit, both mended;
  the tests of the change on the old and new RTL; the whole sign-off.

4 Functional ECO 1, runs r16 to r19
===================================

Run r16 is the first build of functional ECO 1 on release 1.2's routed
database (record of run r16). Its slack in the run table is read with
the copied cones unrouted: 9,243 of their nets have no wire, which
sign-off's ``routing``, ``lvs`` and ``parasitics`` report as open, so the
figures are not those of a finished layout. Its logic passed every
function and equivalence check. Release 1.3 was not made.

Run r17 renewed the cones' nets so that the incremental router routes
them, but removed old wires after ``-start_incremental`` and ended
congested; run r18 removed them before it and routed clean (record of
runs r17 and r18). Run r19 rebuilt release 1.2 and the ECO on a new
machine; the ECO's whole sign-off gave SIGNOFF OPEN with only ``ir``
open, which makes release 1.3 (record of run r19).
