=================================
Inkberry-ARB Hand-off Report
=================================

1 Source
========

This report gives the figures of the block as handed off to chip
integration. The views of section 2 and their checks in section 6 are
built by ``make handoff`` from the final database of run r12 (the gated
RTL of commit 547154c in the turned outline, flow of commit 31e05a9,
record ``runs/r12_final/record.rst``). That design is routed clean but
misses setup at SS by 88.0 ps on the flow's extracted parasitics, so it
is not signed off and these views are not yet the ones to integrate.
The outline, grid, drop and timing figures of sections 3 to 5 are still
run r07's (frozen RTL of commit 68d1f30, routed by the flow of commit
4ee4eaa in run r06, finished by the ECO of commit e6826d4, record
``runs/r06_full/record.rst``), whose whole ``signoff run`` is the last
one recorded; they describe the upright outline and the RTL before the
clock gates. The open items are in section 7.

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

Die 156.222 x 232.200 um (36,274.7 um2), core 151.902 x 227.880 um.
Signal routing uses M2 to M7; the GDS has no shape on M8, M9 or their
vias (``scripts/check_gds.py``), so the chip may route over the block on
those layers.

4 Power grid
============

M1 and M2 follow-pin rails, M5 straps, M6 straps and M7 straps, with one
VDD and one VSS M7 strap every 10.8 um on the chip grid (VDD at
x = 2.70 + k * 10.8 um, VSS 5.4 um later). Share of each layer's routing
tracks that the grid takes (``scripts/check_layout.py`` on the final
database):

======  =============  ==========  ==========
Layer   Straps         Tracks      Limit
======  =============  ==========  ==========
M6      48 wires       6.71%       15%
M7      29 wires       11.66%      25%
======  =============  ==========  ==========

Static IR drop by sign-off, with the chip's feeds at both ends of every M7
strap (58 points), each calendar macro at 3 mW and each queue macro at
5 mW, at the ``workload`` run's power (144.7 mW at TT, 110.2 mW of it in
the macros):

======  ==============  ============  ==========
Rail    Worst drop      Average drop  Limit
======  ==============  ============  ==========
VDD     224 mV, 32.0%   139 mV        3% (21 mV)
VSS     233 mV, 33.3%   148 mV        3% (21 mV)
======  ==============  ============  ==========

The worst point of both rails is at the bank 2 queue macro, about
(20.4, 144.4) um.

The limit is 3% per rail. The drop is spread over the whole grid, since
each strap is fed only at the block's edges, 232 um apart; meeting the
limit needs feed points inside the outline (specification, section 11.3).

5 Clocks and timing
===================

Sign-off of r07, extracted parasitics, at the specification's corners:

===============================  ==========  ==========  ==========
Figure                           SS          TT          FF
===============================  ==========  ==========  ==========
setup WNS, func (ps)             +10.5       +301.3      +396.8
hold WNS, func and shift (ps)    +19.4       +8.8        +0.5
mean clock arrival, core (ps)    300         226         185
mean clock arrival, ring (ps)    76          57          47
===============================  ==========  ==========  ==========

Port registers of ``core_clk`` lie within 16.7 ps of their mean arrival
at SS (limit 58.8 ps), clock skew is 30.9 ps and clock pin slew 23.9 ps
at TT. Port budgets count from the mean arrival, as section 2 of the
integration notes states. Hold at FF is met by only 0.5 ps; the chip's
flat timing should allow for that.

6 Views read against each other
===============================

``make handoff`` ends with ``scripts/check_views.py``, which reads the
views against each other and against the final DEF, and fails when an
item fails or a view cannot be read. The figures below are from the r12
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

The items and their results on the r12 views (``make handoff``,
``logs/7_check_views.log``) are given below; every item passed.

====  ====================================  ==========================================
Item  Compared                              Result on the r12 views
====  ====================================  ==========================================
1     signal pin names and directions of    2,586 signal pins agree in every view;
      the LEF, the SS, TT and FF views      VDD and VSS are POWER and GROUND pins of
      (buses by bit) and the netlist        the LEF and declared in no other view
2     LEF SIZE against the DIEAREA of       232.2 x 156.06 um in both
      ``6_final.def``
3     arrival inputs, setup                 334.2 of 646 ps (``arr_data[404]``)
3     grant, XOFF and ``slot_sync``         517.0 of 706 ps (``xoff_data[142]``)
      outputs, clock to output
3     egress outputs, clock to output       304.2 of 586 ps (``egr_data[658]``)
3     ring inputs, setup                    539.5 of 5,000 ps (``ring_in_sof``)
3     ring outputs, clock to output         190.4 of 5,000 ps (``ring_out_data[17]``)
4     func and shift constraints stand      both stand alone and define ``core_clk``
      alone and define both clocks          and ``ring_clk``
5     scan flip-flops of the netlist and    12,894 ``SDF`` flip-flops and 8 plain
      ``scan_in``, ``scan_out`` [7:0]       flip-flops; all 16 scan ports present
====  ====================================  ==========================================

On the r07 views, as first built, items 1 (the timing views declared VDD
and VSS as signal inputs) and 4 (both constraint views sourced the
sign-off tool's file) failed; the timing view step now takes the supply
pins out and the constraint step writes the port delays resolved, and
the r12 views are built that way.

Not compared are the SPEF against the layout, the GDS against the LEF
pin shapes and obstructions, the TT and FF views against the budgets,
the scan ports against their shift-mode budget (no timing view is
written for shift), and every timing arc other than port setup and clock
to output, hold arcs included.

7 Open items at hand-off
========================

* No signed-off design of the current RTL (gated, turned outline, paired
  grid): run r12 is routed and its views are built and agree, but it
  misses setup at SS by 88.0 ps after the threshold-swap ECO (record,
  section 7), so the outline, grid, drop and timing figures above remain
  run r07's.
* Static IR drop, 32.0% and 33.3% against 3% in r07 (section 4); about
  9 to 10% at placement with every closure measure in (runs r08 and r11). Meeting
  the limit needs feed rows inside the outline at most 38.9 um apart,
  which the chip plan must provide (integration notes, section 3).
* In r07, slew of up to 2.99 ns on 15 pins of the two tie nets, which the
  flow now splits into one tie cell for each constant pin (664 in r10).
* In r07, hold at FF with 0.5 ps of slack; the flow now repairs hold with
  a 15 ps margin.
