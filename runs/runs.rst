=====================
Inkberry-ARB Runs
=====================

1 Run table
===========

Every run of the flow that decided something is listed below. Slack is
setup at SS, 0.63 V, 100 C with the 5% derates and 35 ps uncertainty of
``func.sdc``, on ideal clocks with placement parasitics. A dash means the
stage was not reached, and "not run" means the figure was not measured.

=====  ===========================  ==========  =========  =============  ===========  =========  =========  =========  ============
Run    RTL and flow                 Stage       WNS (ps)   TNS (ps)       Hold         Overflow   DRC        Cells      Area (um2)
=====  ===========================  ==========  =========  =============  ===========  =========  =========  =========  ============
r01    RTL 3e29ccc, ABC default     synthesis   .          .              .            .          .          100,409    18,234
r02    RTL 3e29ccc, ABC default     placement   -187.5     not read       not run      not read   .          not read   20,571
r03    RTL 3e29ccc, ABC delay       placement   -1.5       -4.0           not run      0.193      .          108,205    20,336
r04    RTL 5aff29c, ABC delay       placement   +1.3       0.0            not run      0.195      .          98,320     19,494
r05    RTL 68d1f30, flow 7cd61b7    global rt.  -5.3       -6.4           +5.8         0          1,495      .          19,331
r06    RTL 68d1f30, flow 4ee4eaa    sign-off    -46.5      -228.5         +0.5         0          0          101,992    20,207
r07    r06 + ECO, flow e6826d4      sign-off    +10.5      0.0            +0.5         0          0          101,992    20,207
r08    r07's netlist, flow 728b894  grid anal.  not run    not run        not run      .          .          .          .
r09    r07's netlist, flow e0415c7  clock tree  +30.8      0.0            not run      0.194      .          .          19,377
r10    RTL 547154c, flow 7c24318    global rt.  +32.2      0.0            +10.9        not clear  .          .          19,434
r11    RTL 547154c, flow ed2a23a    global rt.  -348.1     -29,644.2      +1.9         0          .          .          19,365
r12    RTL 547154c, flow 31e05a9    sign-off    -87.7      -482.8         +6.5         0          0          104,924    20,437
r13    RTL 547154c, flow a573c13    sign-off    -28.5      -249.0         +8.9         0          0          106,319    14,270
r14    r13 + ECO, flow 510d38b      sign-off    +11.7      0.0            +8.9         0          0          106,354    14,278
=====  ===========================  ==========  =========  =============  ===========  =========  =========  =========  ============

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

2 Records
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
