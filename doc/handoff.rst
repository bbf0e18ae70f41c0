=================================
Inkberry-ARB Hand-off Report
=================================

1 Source
========

This report gives the figures of the block as handed off to chip
integration. Every figure and view here comes from run r14 (run r13's
routed database of the gated RTL of commit 547154c in the turned outline,
rebuilt from a clean ``build/`` by the flow of commit a573c13, then taken
through a second routed ECO and a register-swap stage by the flow of
commit 510d38b; record ``runs/r14_final/record.rst``), built by
``make handoff`` from its final database and judged by one whole
``make signoff`` at commit 510d38b. Its sign-off is SIGNOFF OPEN: setup,
hold, slew and every other check pass, and the static drop (a design
miss that needs feed rows from the chip plan) and the mutants row (whose
reason is the tool's) are open, so the block is not signed off. The open
items are in section 7.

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

Run r14: die 232.200 x 156.060 um (36,237.1 um2), core 227.880 x
151.740 um. Signal routing uses M2 to M7; the GDS has no shape on M8, M9
or their vias (``scripts/check_gds.py``), so the chip may route over the
block on those layers.

4 Power grid
============

M1 and M2 follow-pin rails, 0.216 um M5 straps, 0.416 um M6 straps and
0.416 um M7 straps in pairs, 0.54 um either side of each chip grid line,
VDD at x = 2.7 + k * 10.8 um and VSS 5.4 um later. Share of each layer's
routing tracks that the grid takes (``scripts/check_layout.py`` on r14's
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

Static IR drop by sign-off on r14's routed database, with the chip's
feeds only at both ends of every M7 strap (88 VDD and 84 VSS points of
``power.sources``), each calendar macro at its Liberty power plus 3 mW
and each queue macro at its Liberty power plus 5 mW, at the ``workload``
run's power (113.5 mW at TT, 78.3 mW of it in the macros):

======  ===============================================  ==========
Rail    Worst drop                                       Limit
======  ===============================================  ==========
VDD     70.3 mV, 10.04%, at the bank 5 queue macro       3% (21 mV)
VSS     75.4 mV, 10.77%, at the bank 2 queue macro       3% (21 mV)
======  ===============================================  ==========

Runs r13 and r12 gave 10.04% and 10.77%, and 10.03% and 10.75%, at the same places. Run r07 (upright outline, single M7 straps, no clock gates) gave 224 mV
and 233 mV. Meeting the limit needs feed rows inside the outline at most
38.9 um apart (integration notes, section 3); the average drop was not
read.

5 Clocks and timing
===================

Sign-off of r14, extracted parasitics, at the specification's corners:

===============================  ==========  ==========  ==========
Figure                           SS          TT          FF
===============================  ==========  ==========  ==========
setup WNS, func (ps)             +11.7       +253.0      +384.0
setup WNS, shift (ps)            +176.4      +435.7      +576.9
hold WNS, func and shift (ps)    +16.4       +12.4       +8.9
worst slew (ns, limit 0.32)      0.2905      0.2692      0.2682
===============================  ==========  ==========  ==========

Hold at FF leaves 8.9 ps inside the block for the chip's flat timing.
Port registers of ``core_clk`` lie within 19.4 ps of their mean arrival at SS (limit 58.8 ps; sign-off's ``clocks`` check reads 22.7 ps); the mean insertion delay of ``core_clk`` is 314.4 ps at SS and 191.2 ps at FF, with 41.9 ps of skew at SS (``scripts/clock_report.tcl`` on sign-off's SS parasitics); for ``ring_clk`` 102.3 ps and 63.0 ps. Port budgets count from the
mean arrival, as section 2 of the integration notes states.

6 Views read against each other
===============================

``make handoff`` ends with ``scripts/check_views.py``, which reads the
views against each other and against the final DEF, and fails when an
item fails or a view cannot be read. The figures below are from the r14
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

The items and their results on the r14 views (``make handoff``,
``logs/7_check_views.log``) are given below; every item passed.

====  ====================================  ==========================================
Item  Compared                              Result on the r14 views
====  ====================================  ==========================================
1     signal pin names and directions of    2,586 signal pins agree in every view;
      the LEF, the SS, TT and FF views      VDD and VSS are POWER and GROUND pins of
      (buses by bit) and the netlist        the LEF and declared in no other view
2     LEF SIZE against the DIEAREA of       232.2 x 156.06 um in both
      ``6_final.def``
3     arrival inputs, setup                 337.9 of 646 ps (``arr_data[479]``)
3     grant, XOFF and ``slot_sync``         526.2 of 706 ps (``xoff_data[142]``)
      outputs, clock to output
3     egress outputs, clock to output       309.6 of 586 ps (``egr_data[658]``)
3     ring inputs, setup                    551.6 of 5,000 ps (``ring_in_sof``)
3     ring outputs, clock to output         187.4 of 5,000 ps (``ring_out_data[17]``)
4     func and shift constraints stand      both stand alone and define ``core_clk``
      alone and define both clocks          and ``ring_clk``
5     scan flip-flops of the netlist and    12,894 ``SDF`` flip-flops and 8 plain
      ``scan_in``, ``scan_out`` [7:0]       flip-flops; all 16 scan ports present
====  ====================================  ==========================================

On the r07 views, as first built, items 1 (the timing views declared VDD
and VSS as signal inputs) and 4 (both constraint views sourced the
sign-off tool's file) failed; the timing view step now takes the supply
pins out and the constraint step writes the port delays resolved, and
the r12, r13 and r14 views are built that way.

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
* Mutants, 25 of 30 against a bar of 85%, a row whose reason is the
  tool's (``signoff/pending``); it does not concern the views.
* The release run on r14's database (``signoff run
  signoff/inkberry_arb.toml --release``) gave SIGNOFF FAIL on ``ir`` and
  ``mutants``, the two open rows, 27 checks passing. Release 1.1 (commit
  e5b0783, tag ``v1.1``) is these views, not signed off; release 1.0 (tag ``v1.0``)
  was r13's.
