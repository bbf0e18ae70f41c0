=================================
Inkberry-ARB Hand-off Report
=================================

1 Source
========

This report gives the figures of the block as handed off to chip
integration. Every figure and view here comes from run r15, a clean
rebuild of the released design (record of run r15). A fresh clone of
commit 9107ed9 with an empty ``build/`` built the final database in one
``make final``, from the RTL frozen at commit 547154c and the flow of
commit 510d38b. The clone was then brought up to commit ab0d8eb, which
changes the testbench and the macro models and no stage input, and there
``make handoff`` built the views beside one whole ``make signoff``.

Its sign-off is SIGNOFF OPEN: 26 checks pass, and ``ir`` is the only
open check (the static drop, a design miss that needs feed rows from the
chip plan), so the block is not signed off. The mutants row that run r14
left open is gone, because the macro models now count SRAM clock edges
with no access and 28 of 30 mutants are caught. The open item is in
section 7.

1.1 Rebuilds
------------

The figures of a rebuild vary from the routing stages on. A clean rebuild
repeats synthesis, placement and the clock tree exactly. Global routing
repeated itself byte for byte on r15's machine, but r13's took a third
round and differs by 647 um of wire (1,182,500 against 1,183,147 um).
After detailed routing, r15 and an earlier clean rebuild part by about
4 ps of setup at the first routed ECO (r13 -28.5 ps, r15 -22.9 ps, the
earlier clean rebuild -26.3 ps). The closure stages choose their nets
and cells from the timing of the database in hand, so they absorbed the
difference: sign-off setup at SS is +11.7 ps for r14 and +14.0 ps for
r15 (record of run r15, sections 3 and 4).

2 Views
=======

``make handoff`` builds every view from the committed files into
``build/inkberry_arb/handoff``:

==============================  ==================================================
View                            File
==============================  ==================================================
GDS                             ``build/inkberry_arb/6_final.gds``
LEF abstract                    ``inkberry_arb.lef``
netlist                         ``inkberry_arb.v``
parasitics                      ``inkberry_arb.spef`` (the platform's RC rules)
timing views                    ``inkberry_arb_ss.lib``, ``_tt.lib``, ``_ff.lib``
constraints                     ``inkberry_arb_func.sdc``, ``inkberry_arb_shift.sdc``
==============================  ==================================================

Each timing view is written in a session of its own with only its
corner's Liberty loaded, and from a copy of ``func.sdc`` without the
clock port's driving cell, so that no arc carries the chip's driver.

3 Outline and layers
====================

Run r15: die 232.200 x 156.060 um (36,237.1 um2), core 227.880 x
151.740 um. Utilization is 60.54%, and 10,884 of the 106,336 cells
(10.24%) are SLVT against the specification's limit of 28%
(``scripts/check_layout.py``). Signal routing uses M2 to M7, and the GDS
has no shape on M8, M9 or their vias (``scripts/check_gds.py``), so the
chip may route over the block on those layers.

4 Power grid
============

M1 and M2 follow-pin rails, 0.216 um M5 straps, 0.416 um M6 straps and
0.416 um M7 straps in pairs, 0.54 um either side of each chip grid line,
VDD at x = 2.7 + k * 10.8 um and VSS 5.4 um later. Share of each layer's
routing tracks that the grid takes (``scripts/check_layout.py`` on r15's
final database; M3 and M4 carry no grid):

======  ==============  ==========  ==========
Layer   Straps          Tracks      Limit
======  ==============  ==========  ==========
M1      2,597 wires     20.50%      none
M2      2,597 wires     11.01%      none
M5      298 wires       15.17%      none
M6      46 wires        11.25%      15%
M7      86 wires        21.79%      25%
======  ==============  ==========  ==========

Sign-off's power at TT on the ``workload`` run is 113.5 mW: macros 78.3,
sequential 14.1, clock 12.8 and combinational 8.3 mW. Its Liberty groups,
internal 42.7, switching 10.7 and leakage 2.1 mW, make 55.5 mW, and the
total adds the 58.0 mW that ``power.macro_mw`` of the locked limits gives
the 14 macros (6 x 3 mW and 8 x 5 mW). Every figure is r14's to the
tenth of a milliwatt.

Static IR drop by sign-off on r15's routed database, with the chip's
feeds only at both ends of every M7 strap (88 VDD and 84 VSS points of
``power.sources``), each calendar macro at its Liberty power plus 3 mW
and each queue macro at its Liberty power plus 5 mW, at that power:

======  ===============================================  ==========
Rail    Worst drop                                       Limit
======  ===============================================  ==========
VDD     70.3 mV, 10.04%, at the bank 5 queue macro       3% (21 mV)
VSS     75.4 mV, 10.77%, at the bank 2 queue macro       3% (21 mV)
======  ===============================================  ==========

Runs r14 and r13 gave the same figures, and r12 10.03% and 10.75%, at
the same places. Run r07 (upright outline, single M7 straps, no clock
gates) gave 224 mV and 233 mV. The average drop of r15 is 35.1 mV on VDD
and 35.3 mV on VSS. Meeting the limit needs feed rows inside the outline
at most 38.9 um apart (integration notes, section 3).

5 Clocks and timing
===================

Sign-off of r15, extracted parasitics, at the specification's corners:

===============================  ==========  ==========  ==========
Figure                           SS          TT          FF
===============================  ==========  ==========  ==========
setup WNS, func (ps)             +14.0       +254.0      +387.0
setup WNS, shift (ps)            +174.8      +435.8      +578.4
hold WNS, func and shift (ps)    +17.3       +13.4       +10.3
worst slew (ns, limit 0.32)      0.3088      0.2775      0.2774
===============================  ==========  ==========  ==========

No pin is over the slew or capacitance limits. The worst slew is at the
input of a buffer of the second routed ECO (``split_buf17921/A`` at SS),
and the worst load is 19.26 of 23.04 fF at FF (``_162460_/Y``). Hold at
FF leaves 10.3 ps inside the block for the chip's flat timing.

Port registers of ``core_clk`` lie within 18.8 ps of their mean arrival
at SS (limit 58.8 ps), and sign-off's ``clocks`` check reads 22.1 ps. The
mean insertion delay of ``core_clk`` is 313.4 ps at SS and 190.7 ps at
FF, with 42.4 ps of skew at SS, and that of ``ring_clk`` 103.1 ps and
63.5 ps (``scripts/clock_report.tcl`` on sign-off's SS parasitics). Port
budgets count from the mean arrival, as section 2 of the integration
notes states.

6 Views read against each other
===============================

``make handoff`` ends with ``scripts/check_views.py``, which reads the
views against each other and against the final DEF, and fails when an
item fails or a view cannot be read. The figures below are from the r15
views. Supply pins are the LEF pins with USE POWER or USE GROUND (VDD,
VSS). They are left out of the signal comparison, and another view may
omit them or declare them as supplies, but not as signal pins. The port
budgets of the specification, section 11.1, count from the mean clock
arrival at the port registers and include the 35 ps setup uncertainty
and the 5% late derate, while the timing view counts from its clock pin
and carries neither. Each figure of the SS view is therefore moved by the
view's own clock tree path, on the side that leaves less margin (largest
insertion for inputs, smallest for outputs), multiplied by 1.05 and
increased by 35 ps before it is compared with the inside share. The
view's setup arcs are scalar, so the driving cell does not enter, and
clock to output is read at 5.76 fF, the first characterised load at or
above the 5 fF of the func constraints.

The items and their results on the r15 views (``make handoff``,
``logs/7_check_views.log``) are given below; every item passed.

====  ====================================  ==========================================
Item  Compared                              Result on the r15 views
====  ====================================  ==========================================
1     signal pin names and directions of    2,586 signal pins agree in every view;
      the LEF, the SS, TT and FF views      VDD and VSS are POWER and GROUND pins of
      (buses by bit) and the netlist        the LEF and declared in no other view
2     LEF SIZE against the DIEAREA of       232.2 x 156.06 um in both
      ``6_final.def``
3     arrival inputs, setup                 337.1 of 646 ps (``arr_data[479]``)
3     grant, XOFF and ``slot_sync``         517.6 of 706 ps (``xoff_data[142]``)
      outputs, clock to output
3     egress outputs, clock to output       312.9 of 586 ps (``egr_data[658]``)
3     ring inputs, setup                    562.6 of 5,000 ps (``ring_in_sof``)
3     ring outputs, clock to output         194.3 of 5,000 ps (``ring_out_data[15]``)
4     func and shift constraints stand      both stand alone and define ``core_clk``
      alone and define both clocks          and ``ring_clk``
5     scan flip-flops of the netlist and    12,894 ``SDF`` flip-flops and 8 plain
      ``scan_in``, ``scan_out`` [7:0]       flip-flops; all 16 scan ports present
====  ====================================  ==========================================

On the r07 views, as first built, items 1 (the timing views declared VDD
and VSS as signal inputs) and 4 (both constraint views sourced the
sign-off tool's file) failed; the timing view step now takes the supply
pins out and the constraint step writes the port delays resolved, and
the views of r12 to r15 are built that way.

Not compared are the SPEF against the layout, the GDS against the LEF
pin shapes and obstructions, the TT and FF views against the budgets,
the scan ports against their shift-mode budget (no timing view is
written for shift), and every timing arc other than port setup and clock
to output, hold arcs included.

7 Open items at hand-off
========================

* Static IR drop, 10.04% and 10.77% against 3% (section 4). Meeting the
  limit needs feed rows inside the outline at most 38.9 um apart, which
  the chip plan must provide (integration notes, section 3).
* Release 1.2 (commit 0cac9ca, tag ``v1.2``) is run r15's database and views. Its
  release run gave SIGNOFF FAIL on ``ir`` alone, with 27 checks passing,
  so it is not signed off. Release
  1.1 (commit e5b0783, tag ``v1.1``) was r14's, whose release run gave
  SIGNOFF FAIL on ``ir`` and ``mutants``, and release 1.0 (tag ``v1.0``)
  was r13's.
* Release 1.3 (functional ECO 1, tag ``v1.3``) is run r19's ECO
  database and views (``make handoff`` builds them into
  ``build/inkberry_arb_eco1/handoff``). Its whole sign-off gave SIGNOFF
  OPEN with 28 checks passing and only ``ir`` open (section 8); its
  release run gave SIGNOFF FAIL on ``ir`` alone with 29 checks passing
  (record of run r19, section 6), so it is not signed off.

8 Release 1.3
=============

Release 1.3 is release 1.2 with functional ECO 1, made as a base-layer
ECO on release 1.2's routed database (record of run r19). Outline, pins,
pin order, clock tree and the placement of every cell of release 1.2
that it keeps are unchanged (sign-off ``frozen``, 0 changes). Its
figures, from sign-off and ``make eco_project_checks`` on run r19:

==========================  ==================  ==================
Figure                      Release 1.2 (r15)   Release 1.3 (r19)
==========================  ==================  ==================
setup slack, SS             +14.0 ps            +5.9 ps
hold slack, FF              +10.3 ps            +9.6 ps
worst slew, SS              0.3088 ns           0.3102 ns
worst load                  19.26 of 23.04 fF   20.12 of 23.04 fF (FF)
power, TT, ``workload``     113.53 mW           114.14 mW
static drop VDD / VSS       10.04% / 10.77%     10.08% / 10.84%
utilization, routed         60.54%              62.25%
SLVT share                  10.24%              9.77%
``core_clk`` port skew, SS  22.1 ps             21.8 ps
``core_clk`` insertion, SS  313.4 ps            314.6 ps
==========================  ==================  ==================

``make eco_handoff`` built the ECO's LEF abstract, netlist, scan chains,
SPEF, Liberty at SS, TT and FF (one corner a session) and the SDC of
both modes, and ``scripts/check_views.py`` read them against each other
and the final DEF with every item passing.
