=================================
Inkberry-ARB Hand-off Report
=================================

1 Source
========

This report gives the figures of the block as handed off to chip
integration. Every figure and view here comes from run r20, which built
release 1.4 from an empty ``build/`` by ``make final`` with the RTL and
flow of commit fc865c2 (record of run r20). ``make handoff`` built the
views beside one whole ``make signoff`` at the same commit.

Its sign-off is SIGNOFF OPEN: 27 checks pass, and ``ir`` is the only open check (the static drop, a design miss that needs feed rows from the chip plan), so the block is not signed off. The
open item is in section 7.

Both SRAM types have only the kit's typical view, which the constraints
use at every corner with a 10% derate on cell delay while the macros'
own setup and hold checks keep their typical values. Every timing and
power figure below is therefore an estimate.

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

Run r20: die 232.200 x 156.060 um (36,237.1 um2), core 227.880 x
151.740 um. Utilization is 60.52%, and 10,673 of the 105,997 cells
(10.07%) are SLVT against the specification's limit of 28%
(``scripts/check_layout.py``). Signal routing uses M2 to M7, and the GDS
has no shape on M8, M9 or their vias (``scripts/check_gds.py``), so the
chip may route over the block on those layers.

4 Power grid
============

M1 and M2 follow-pin rails, 0.216 um M5 straps, 0.416 um M6 straps and
0.416 um M7 straps in pairs, 0.54 um either side of each chip grid line,
VDD at x = 2.7 + k * 10.8 um and VSS 5.4 um later. Share of each layer's
routing tracks that the grid takes (``scripts/check_layout.py`` on r20's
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

Sign-off's power at TT on the ``workload`` run is 113.3 mW: macros 78.3,
sequential 14.2, clock 12.8 and combinational 8.0 mW. Its Liberty groups,
internal 42.7, switching 10.5 and leakage 2.1 mW, make 55.3 mW, and the
total adds the 58.0 mW that ``power.macro_mw`` of the locked limits gives
the 14 macros (6 x 3 mW and 8 x 5 mW).

Static IR drop by sign-off on r20's routed database, with the chip's
feeds only at both ends of every M7 strap (88 VDD and 84 VSS points of
``power.sources``), each calendar macro at its Liberty power plus 3 mW
and each queue macro at its Liberty power plus 5 mW, at that power:

======  ===============================================  ==========
Rail    Worst drop                                       Limit
======  ===============================================  ==========
VDD     70.2 mV, 10.03%, at the bank 1 queue macro       3% (21 mV)
VSS     75.5 mV, 10.78%, at the bank 2 queue macro       3% (21 mV)
======  ===============================================  ==========

Releases 1.2 and 1.3 gave 10.04% and 10.77%, and 10.08% and 10.84%, at
the same places. Meeting the limit needs feed rows inside the outline at
most 38.9 um apart (integration notes, section 3).

5 Clocks and timing
===================

Sign-off of r20, extracted parasitics, at the specification's corners
(estimates, section 1):

===============================  ==========  ==========  ==========
Figure                           SS          TT          FF
===============================  ==========  ==========  ==========
setup WNS, func (ps)             +8.8        +250.2      +385.4
setup WNS, shift (ps)            +136.8      +398.3      +542.6
hold WNS, func and shift (ps)    +16.4       +6.7        +0.6
worst slew (ns, limit 0.32)      0.2901      0.2719      0.2710
===============================  ==========  ==========  ==========

No pin is over the slew or capacitance limits. The worst slew is
0.2901 ns at SS (``_150496_/A2``), and the worst load 20.00 of 23.04 fF
at FF (``_132606_/Y``). Hold at FF leaves only 0.6 ps inside the block
for the chip's flat timing.

Port registers of ``core_clk`` lie within 25.2 ps of their mean arrival
at SS (limit 58.8 ps), and sign-off's ``clocks`` check reads 30.6 ps. The
mean insertion delay of ``core_clk`` is 313.6 ps at SS and 190.8 ps at
FF, with 61.3 ps of skew at SS, and that of ``ring_clk`` 104.7 ps and
63.6 ps (``scripts/clock_report.tcl`` on sign-off's SS parasitics). Port
budgets count from the mean arrival, as section 2 of the integration
notes states.

6 Views read against each other
===============================

``make handoff`` ends with ``scripts/check_views.py``, which reads the
views against each other and against the final DEF, and fails when an
item fails or a view cannot be read. The figures below are from the r20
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

The items and their results on the r20 views (``make handoff``,
``logs/7_check_views.log``) are given below; every item passed.

====  ====================================  ==========================================
Item  Compared                              Result on the r20 views
====  ====================================  ==========================================
1     signal pin names and directions of    2,586 signal pins agree in every view;
      the LEF, the SS, TT and FF views      VDD and VSS are POWER and GROUND pins of
      (buses by bit) and the netlist        the LEF and declared in no other view
2     LEF SIZE against the DIEAREA of       232.2 x 156.06 um in both
      ``6_final.def``
3     arrival inputs, setup                 334.0 of 646 ps (``arr_data[565]``)
3     grant, XOFF and ``slot_sync``         549.1 of 706 ps (``xoff_data[103]``)
      outputs, clock to output
3     egress outputs, clock to output       278.5 of 586 ps (``egr_data[663]``)
3     ring inputs, setup                    612.9 of 5,000 ps (``ring_in_sof``)
3     ring outputs, clock to output         243.3 of 5,000 ps (``ring_out_data[17]``)
4     func and shift constraints stand      both stand alone and define ``core_clk``
      alone and define both clocks          and ``ring_clk``
5     scan flip-flops of the netlist and    12,895 ``SDF`` flip-flops and 8 plain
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

* Static IR drop, 10.03% and 10.78% against 3% (section 4). Meeting the
  limit needs feed rows inside the outline at most 38.9 um apart, which
  the chip plan must provide (integration notes, section 3).
* Setup at SS and hold at FF leave +8.8 ps and +0.6 ps, far less than
  release 1.2's +14.0 and +10.3 ps. Flat timing at the chip may show
  hold misses at the block's ports that the block alone does not.
* The release run of release 1.4 was not made.

8 Releases
==========

Releases 1.2 and 1.3 are superseded by release 1.4, whose RTL holds
functional ECO 1 and the ring access changes (integration notes, section
10). Sign-off figures of the three:

==========================  ==================  ==================  ==================
Figure                      1.2 (r15)           1.3 (r19, ECO 1)    1.4 (r20)
==========================  ==================  ==================  ==================
setup slack, SS             +14.0 ps            +5.9 ps             +8.8 ps
hold slack, FF              +10.3 ps            +9.6 ps             +0.6 ps
worst slew, SS              0.3088 ns           0.3102 ns           0.2901 ns
power, TT, ``workload``     113.53 mW           114.14 mW           113.29 mW
static drop VDD / VSS       10.04% / 10.77%     10.08% / 10.84%     10.03% / 10.78%
utilization, routed         60.54%              62.25%              60.52%
SLVT share                  10.24%              9.77%               10.07%
``core_clk`` insertion, SS  313.4 ps            314.6 ps            313.6 ps
==========================  ==================  ==================  ==================
