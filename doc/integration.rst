=================================
Inkberry-ARB Integration Notes
=================================

Inkberry-ARB is the cell-slot arbiter of a 32-port packet-optical switch,
delivered as one hard block, ``inkberry_arb``, on the product's
seven-metal ASAP7 stack. It routes signals on M2 to M7, its power grid
uses M1, M2 and M5 to M7, and it draws no shape on M8, M9 or their vias.
The LEF abstract obstructs every layer that the block uses over the whole
outline, so the chip routes no wire across it. The ports, registers and
the behaviour seen at them are given in the Inkberry-ARB Interface
document.

1 Outline and pins
==================

The block is a rectangle of 232.200 um east to west by 156.060 um north
to south (36,237.1 um2), with its origin at the south-west corner and the
core 2.16 um inside every edge. The outline is fixed from RTL freeze on.
Every pin is a 0.24 um stub at the block edge, centred on a track of its
layer, and its exact position is in the LEF abstract. The pins are
placed by edge as below, with positions measured along the edge from the
origin.

=====  =====  =====  ==========  ==================================================
Edge   Layer  Pins   Pitch (um)  Ports
=====  =====  =====  ==========  ==================================================
west   M4     896    0.144       inputs 0 to 15 (``arr_*``, ``gnt_*``, ``xoff_*``),
                                 input ``i`` between y = 2.16 + 9.484 ``i`` and
                                 2.16 + 9.484 (``i`` + 1)
east   M4     896    0.144       inputs 16 to 31 in the same way, input 16 at the
                                 south end
south  M5     704    0.288       egress notices (``egr_*``), output ``j`` between
                                 x = 2.16 + 7.121 ``j`` and 2.16 + 7.121 (``j`` + 1)
north  M5     90     0.144 min.  ``ring_*``, ``core_clk``, ``ring_clk``,
                                 ``core_rst_n``, ``ring_rst_n`` and ``slot_sync``
                                 between x = 98.3 and 134.3 (``core_clk`` at
                                 116.076); ``scan_in[c]`` and ``scan_out[c]`` in
                                 pairs across the edge
=====  =====  =====  ==========  ==================================================

Within an input's span the pins run ``arr_valid``, ``arr_data``,
``gnt_valid``, ``gnt_data``, ``xoff_valid`` and ``xoff_data`` northward,
lowest bit first. Within an output's span ``egr_valid`` comes first and
``egr_data`` follows eastward.

1.1 Link rules
--------------

The ingress logic of every input must keep the following rules.

1. An ingress sends at most one arrival per slot, in the cycle in which
   ``slot_sync`` is high, and numbers the cells of each queue
   consecutively.
2. An ingress stops a queue on XOFF and resumes it on XON. Each XOFF
   level must leave room for the round trip (Interface, section 4.3).

2 Supply entry
==============

The block's M7 straps stand in pairs on the chip grid, whose pitch is
10.8 um. At each VDD position two 0.416 um straps are centred 0.54 um
either side of x = 2.7 + 10.8 ``k`` um (``k`` = 0 to 21), and at each
VSS position two straps either side of x = 8.1 + 10.8 ``k`` um (``k`` =
0 to 20). That gives 44 VDD and 42 VSS straps, each running the full
height of the block from y = 0 to 156.06 um.

M7 is the top layer of the stack, so no layer exists to feed a strap
inside the outline. The block is fed only where the chip's M7 straps
meet its own at the north and south edges. The chip grid must carry the
same pairs, two 0.416 um straps of the net at every position, centred on
the same lines, so that each block strap continues into a chip strap at
both ends.

The layers of the grid are listed below. Track shares are counted by the
flow's definition (``scripts/track_share.py``) after the grid stage,
against the specification's limits of 25% on M7 and 15% on M6.

======  ==========  ==========  ==========  ===================================  ===========
Layer   Direction   Width (um)  Pitch (um)  Straps                               Track share
======  ==========  ==========  ==========  ===================================  ===========
M7      vertical    0.416       10.8        a VDD pair and a VSS pair, full      21.8%
                                            height
M6      horizontal  0.416       10.8        one VDD and one VSS, full width      11.3%
M5      vertical    0.216       5.4         one VDD and one VSS, over the        15.2%, all
                                            standard cells                       M5 straps
M5      vertical    0.408       2.16        one VDD and one VSS, over each VOQ
                                            macro
M5      vertical    0.120       2.16        one VDD and one VSS, over each
                                            calendar macro
M1, M2  horizontal  0.018       row         follow-pin rails on every row        .
======  ==========  ==========  ==========  ===================================  ===========

The straps connect at every crossing of M2 with M5, M5 with M6 and M6 with
M7. The macros' supply pins are M4 bars across the macro, which connect
to the M5 straps above them.

3 Static IR drop and feed spacing
=================================

The specification's limit is 3% of the 0.7 V supply (21 mV) on each
rail. The block takes the whole 3%, measured from its feed points. The
chip's drop from its supply to those points comes on top and must be
budgeted at chip level.

3.1 Placement estimate
----------------------

Every figure in this subsection is the flow's grid analysis of the
placed design (``make ir_place``), recorded as run r08, and is an
estimate. It takes the turned outline with the first attempt's grid, the
activity of the r07 workload run, and each macro at its Liberty power
plus 3 mW for a calendar macro and 5 mW for a VOQ macro. The gated SRAM
clocks are counted as running in 8 of 10 cycles on the VOQ macros, in 1
of 10 on the active calendar copy and never on the standby copy.

Fed only at the strap ends, the worst drop is 65.6 mV (9.4%) on VDD and
71.3 mV (10.2%) on VSS, both at a VOQ macro of the west column. If the
chip also feeds every strap inside the outline, in rows evenly spaced
along the straps with the two edges counted as rows, the drop falls as
below.

============  ==========  =============  =============
Spacing (um)  Inner rows  VDD drop (mV)  VSS drop (mV)
============  ==========  =============  =============
155.7         none        65.6 (9.4%)    71.3 (10.2%)
51.9          2           20.9 (2.98%)   21.6 (3.08%)
38.9          3           16.1 (2.31%)   15.5 (2.21%)
31.1          4           12.7 (1.81%)   11.9 (1.70%)
============  ==========  =============  =============

Run r11 repeated the analysis on its own placement of the gated RTL, with
the core's M5 straps narrowed to 0.216 um for routing and the toggle
rates of sign-off's workload run on the gated netlist (no clock shares
assumed): 63.6 mV (9.09%) on VDD and 68.9 mV (9.84%) on VSS with end
feeds only; 18.7 and 19.6 mV at 51.9 um; 14.1 and 13.6 mV at 38.9 um;
10.8 and 10.2 mV at 31.1 um (runs/r11_final/record.rst, section 3).

The chip plan must feed every M7 strap of both nets in rows no more than
38.9 um apart, which means the two edges and three rows inside, at about
y = 39, 78 and 117 um. A spacing of 51.9 um misses the limit on VSS at
placement. In run r07 the routed design's sign-off drop was about 9%
above its placement figure, and 38.9 um leaves 4.9 mV (23%) of the limit
for that.

Feeds inside the outline need a layer above M7, or another way onto the
M7 straps, that the seven-metal stack does not have. The feed spacing is
therefore a requirement on the chip's stack plan. Until the plan provides
it, the block is analysed with end feeds only, and its static drop stays
open and is listed in ``signoff/pending``.

3.2 Sign-off figure
-------------------

Sign-off's drop of run r15's routed design of the gated RTL, fed only at
the strap ends, is 70.3 mV (10.04%) on VDD at the bank 5 queue macro and
75.4 mV (10.77%) on VSS at the bank 2 queue macro (runs r14 and r13 the
same, r12 70.2 and 75.3 mV, at the same macros), about 10% above the
flow's placement estimate of r11 (63.6 and 68.9 mV). With the same
ratio the 38.9 um feed spacing would leave about 15.6 mV on VDD and
14.9 mV on VSS, within the 21 mV limit; that is an estimate, not a
sign-off figure. The earlier sign-off figures, of run r07 (upright
outline, single M7 straps, no clock gates), were 224 mV (32.0%) on VDD
and 233 mV (33.3%) on VSS.

4 Clocks
========

The two clocks below are asynchronous to each other, and both enter at
the north edge on M5.

==========  ==========  ==========  ==========  ===============
Clock       Frequency   Period      Shift mode  Pin x (um)
==========  ==========  ==========  ==========  ===============
core_clk    850 MHz     1.176 ns    100 MHz     116.076
ring_clk    100 MHz     10 ns       100 MHz     115.116
==========  ==========  ==========  ==========  ===============

4.1 Insertion delay
-------------------

Sign-off holds the clock arrival at every port register within 5% of the
period of the port registers' mean arrival, which is 58.8 ps for
``core_clk`` and 500 ps for ``ring_clk``. No signed-off design of the
gated RTL exists yet. On estimated parasitics after the clock-tree stage
of run r10, the ``core_clk`` registers arrive at about 362 ps at SS. In
the SS timing view of run r15's routed design (SIGNOFF OPEN on the static
drop alone, not signed off) the largest clock insertion to a
``core_clk`` input port register is 294.5 ps and the smallest to an
output port register 237.2 ps, and for ``ring_clk`` they are 88.7 ps and
80.8 ps (``scripts/check_views.py``). On sign-off's SS parasitics
(``scripts/clock_report.tcl``), r15 gives ``core_clk`` a mean insertion
of 313.4 ps at SS and 190.7 ps at FF, with skew of 42.4 ps and 39.9 ps
and port registers within 18.8 ps and 17.5 ps of their mean. For
``ring_clk`` the mean is 103.1 ps and 63.5 ps, with port registers
within 1.8 ps.

The previous routed run, r07, gave the figures below, with the spread
given as the largest distance of a port register from the mean
(``scripts/clock_report.tcl`` on sign-off's SS parasitics). ASAP7 has one
set of RC rules, so the FF rows use the same parasitics with the FF
Liberty.

==========  ======  =========================  ============================
Clock       Corner  Mean insertion delay (ps)  Spread of port registers (ps)
==========  ======  =========================  ============================
core_clk    SS      300.3                      16.1
core_clk    FF      185.9                      13.4
ring_clk    SS      75.7                       1.9
ring_clk    FF      46.7                       2.0
==========  ======  =========================  ============================

4.2 Port budgets
----------------

The chip must meet the budgets below outside the block, counted from the
mean clock arrival at the port registers.

======================================  ==========  ===============================
Ports                                   Clock       Outside budget
======================================  ==========  ===============================
``arr_valid``, ``arr_data``             core_clk    530 ps input delay
``gnt_*``, ``xoff_*``, ``slot_sync``    core_clk    470 ps output delay
``egr_*``                               core_clk    590 ps output delay
``ring_*``                              ring_clk    5 ns input and output delay
``scan_*``                              both        5 ns in shift mode
======================================  ==========  ===============================

Every port is driven or loaded as a ``BUFx2_ASAP7_75t_L`` with 5 fF.

4.3 Clock gates
---------------

The block contains 29 integrated clock gates (``ICGx2_ASAP7_75t_L``). They
gate the clocks of the 14 SRAMs (a read and a write gate for each VOQ
macro, one gate for each calendar macro), the calendar entry register and
the six calendar staging words (Specification, section 2.1). ``scan_en``
drives the test enable of every gate and opens all of them in shift mode.
Port registers are never gated.

5 Resets
========

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous to
both clocks. Each enters a synchronizer in its own domain, which holds two
flip-flops with asynchronous clear followed by two plain flip-flops. With
the plain stages the reset both asserts and releases on one clock edge for
the whole domain. Counting from the first edge that samples the input at
its new level (edge 1), every register of the domain takes its reset
value at edge 3 after the fall, and edge 5 after the rise is the first of
normal operation (Interface, section 7).

The clock must run while a reset input is low, and the input must stay
low for at least one full cycle of its clock. The wire from each reset
pin to its synchronizer is bounded to one core period (1.176 ns), with no
hold check. In shift mode ``scan_en`` holds both domain resets
inactive.

Each reset acts on its own domain alone, and the other domain keeps
running, as below.

==============  ==============================================================
Reset           Effect when asserted alone
==============  ==============================================================
``core_rst_n``  Every core register, the configuration registers included,
                takes its reset value at edge 3. Grants, notices and XOFF
                messages stop, and the global XOFF bit is 1. After release
                the block writes zero to every queue entry and both calendar
                copies in 256 cycles from edge 5, and refuses arrivals until
                then. In cycle 260 after release every XOFF link carries one
                clear message (``xoff_data`` = 0x80), and ``slot_sync`` first
                rises in cycle 261. The ring node keeps running, ends in
                error an open access whose acknowledge the core had not
                withdrawn (Interface document, section 5.1), and returns new
                accesses with ``not_taken`` until initialization ends.
``ring_rst_n``  The ring node and the ring side of the register handshake are
                reset. The ring output is 0 from edge 3 until release and
                may cut a passing frame. After release the node drops words
                until a header arrives at edge 5 or later, and it takes
                accesses from edge 6. The core keeps running, and an access
                that it has already seen is carried out with its response
                lost.
==============  ==============================================================

On the clear message an ingress must treat every one of its queues as
empty and XON, and drop or announce again the cells it holds.

6 Register ring
===============

The block is one node of the register ring. ``ring_in_valid``,
``ring_in_sof`` and ``ring_in_data`` come from the previous node's ring
outputs, and ``ring_out_valid``, ``ring_out_sof`` and ``ring_out_data``
go to the next node's inputs, all on ``ring_clk``. A word is 32 bits wide
with a valid bit and a start-of-frame bit, and the frame format is given
in the Interface document, section 5.1. The ring master must keep the
rules below.

==============================  ===============================================
Item                            Rule or figure
==============================  ===============================================
frame                           a header (``sof`` high) and a data word
                                (``sof`` low) in consecutive cycles
latency through the node        2 ``ring_clk`` cycles for every word, with
                                ``valid`` and ``sof`` unchanged and ``hop``
                                decremented in headers
access spacing at this node     at least 10 ring cycles, header to header
not taken                       a frame that returns with ``not_taken`` set is
                                sent again
read data                       collected with a fetch frame sent after the
                                read has closed, 5 to 10 ring cycles after its
                                frame
after a ring reset              the master starts with a header
==============================  ===============================================

A header followed directly by another header starts no access, and a
frame cut by a reset anywhere on the ring is lost and must be sent again.
The block may have carried out a cut frame, so it may see that frame
twice. Every write acts the same the second time but a counter clear,
which clears again, and ``CAL_SWAP`` names the copy to make active, so a
second delivery changes nothing (Interface document, section 5.2).

7 Scan
======

The block has eight scan chains, stitched by location after global
placement. The ``core_clk`` flops are split by count into seven stripes
from west to east, and each chain runs down the west half of its stripe
and back up the east half, so that it starts and ends at the north edge.
The pins of chain ``c`` stand on the nearest free tracks either side of
x = 2.16 + 227.88 (``c`` + 0.5) / 7 um. Chain 7 holds the ``ring_clk``
flops and has its pins beside the ring ports. The chains never mix clocks
and shift at 100 MHz with ``scan_en`` high. The reset synchronizers are
on no chain.

The lengths of run r07 are given below. Run r10 stitched the gated RTL's
chains to 1,820, 1,820, 1,820, 1,819, 1,820, 1,820, 1,819 and 156 flops
at placement.

=========  ==========  ============  ===============
Chain      Clock       Flops (r07)   ``scan_out``
=========  ==========  ============  ===============
0 to 5     core_clk    1,829 each    inverted
6          core_clk    1,828         true
7          ring_clk    156           true
=========  ==========  ============  ===============

ASAP7 scan flip-flops have a QN output only, and the flow connects each
flop's ``SI`` to the QN of the flop before it, with no inverter in the
chain. Counting from ``scan_in``, flop ``n`` holds the bit shifted in,
inverted where ``n`` is even, and ``scan_out`` returns each bit after as
many cycles as the chain has flops, inverted where that count is odd.
The netlist view carries the order and so the polarity of every chain.
``scripts/scan_shift.sh`` shifts a pattern through every chain of the
routed netlist, and checks that every bit arrives and that each length
matches the flow's chain report.

8 Technology set-up
===================

The seven-metal technology is built by one script from the installed
ASAP7 kit of OpenROAD-flow-scripts (``$FLOW_HOME/platforms/asap7``), either
through make or directly, as follows.

::

    make platform
    python3 flow/platform/make_platform.py --out build/platform

``--kit`` names another kit folder. The script builds beside the target
and renames the result into place, and a failed build leaves the previous
set-up as it was. Under make it runs again only when the script or a kit
file that it reads has changed.

The script takes out M8, M9 and the cuts and rules that use them, and
copies the rest of what the flow reads. Its inputs and outputs are listed
below, with the outputs under ``build/platform``.

======================================  ==============================  ==============================================
Kit input                               Output                          Change
======================================  ==============================  ==============================================
technology LEF                          ``lef/asap7_tech_m7.lef``       layers M8, M9, V7, V8, V9 and Pad removed,
                                                                        with every VIA and VIARULE that uses one of
                                                                        them; M1 to M7, their cuts and rules kept
cell and macro LEFs                     ``lef/``                        copied for the LVT, SLVT and RVT cells,
                                                                        ``fakeregfile_128x64`` and ``fakeram_256x64``
NLDM Liberty                            ``lib/``                        copied at SS, TT and FF: AO, INVBUF, OA,
                                                                        SIMPLE and SEQ of LVT and SLVT, SEQ of
                                                                        RVT, and both SRAMs
cell GDS                                ``gds/``                        copied for LVT, SLVT and RVT
``setRC.tcl`` and ``make_tracks.tcl``   ``openroad/set_rc.tcl`` and     lines that name a removed layer dropped
                                        ``openroad/make_tracks.tcl``
KLayout technology                      ``KLayout/asap7.lyt``           removed layers taken out of the layer map,
                                                                        connections and symbols, LEF paths made
                                                                        absolute
KLayout layer properties                ``KLayout/asap7.lyp``           copied
.                                       ``KLayout/asap7.map``           layer map for GDS streaming, written from
                                                                        the reduced technology
.                                       ``platform.tcl``                paths that the flow stages read
.                                       ``platform.sha256``             content hash of every file, the stages'
                                                                        platform input
======================================  ==============================  ==============================================

V9 and Pad go with M8 and M9, because a V9 left in would follow M7 in the
layer order and read as a cut between M7 and Pad. The script fails when
the technology LEF's routing layers are other than M1 to M7, when any
output still names a removed layer, when a cell GDS draws on GDS layers
75, 80, 85, 90 or 95 (V7, M8, V8, M9, V9), when a kept layer lacks tracks
or resistance, and when a macro's LEF and Liberty pins differ.

The layer numbers and the rules of M1 to M7 are the kit's, and the kit's
DRC deck applies unchanged. The kit has no LVS deck, and sign-off
checks LVS by tracing the GDS's metal and vias to the cells' pins.

9 Hand-off views
================

``make handoff`` builds the GDS, the LEF abstract, the netlist, the
extracted parasitics, Liberty timing views at SS, TT and FF and the
constraints of both modes from the committed files. The views and their
files are listed in the Inkberry-ARB Hand-off Report, section 2, and the
rest of that report gives the grid, drop and clock figures of the last
routed run.

10 Releases and engineering changes
===================================

Release 1.4 is a new implementation of the whole flow from RTL that
holds functional ECO 1 of release 1.3 and the ring access changes below
(record of run r20). It keeps the outline, pins, pin order and supply
grid of releases 1.2 and 1.3, so a chip plan made for them takes it
unchanged. Its placement, clock trees and routing are new, so its timing
views replace the earlier ones.

=======  =================================================================
Release  Function
=======  =================================================================
1.2      an arrival and a grant of one full queue in one slot keep the
         arrival when the bank merges the two reads
1.3      such an arrival is always dropped and counted in ``DROP_COUNT``
         (Interface document, section 6); made as a base-layer ECO on
         release 1.2's routed database
1.4      as 1.3, and ``CAL_SWAP`` names the copy to make active, so a swap
         frame sent again changes nothing; a core reset ends a ring access
         in error exactly when it comes before the core withdraws its
         acknowledge (Interface document, sections 5.1 and 5.2)
=======  =================================================================

Software written for release 1.3 or earlier must change its swap
requests. A ``CAL_SWAP`` write of 0x00000001 asked for a swap there, and
in release 1.4 it asks for copy 0, which changes nothing while copy 0
is active. The write that swaps in the standby copy sets bit 1 to that
copy (0x00000003 for copy 1), which ``CAL_SWAP`` and ``STATUS`` give as
the complement of ``active_copy``.

The block has no spare cells, so a later change made on the metal layers
alone is not possible. Release 1.4 places none, to keep its netlist to
the RTL change. The next implementation must place spare gates and
flip-flops over the core, with their inputs tied.
