===============================
Inkberry-ARB Specification
===============================

1 Design
========

Inkberry-ARB is the central cell-slot arbiter of a 32-port packet-optical
switch with 200 Gb/s ports. Every fabric slot of 10 core cycles it matches
up to 32 input-output pairs from the state of 1024 virtual output queues,
one for each input and output. Calendar (TDM) reservations are served
first and the rest of the slot is filled by iterative round-robin
matching (iSLIP). The block returns grants with the head cell's sequence
number to each input, tells each egress port which input it receives
from, and sends per-queue and global XOFF messages. A 32-bit register
ring on its own clock configures it.

The slotted central scheduler follows Collier, A High-Speed Router
Featuring Minimal Delay Variation, section III. The matching rule is
iSLIP, and the per-queue and global thresholds with their round trip
follow Berger, Reducing External Speedup Requirements for Input-queued
Crossbars, section II.

The block is one flat level on ASAP7 with routing on M1 to M7. Ports,
registers and the behaviour seen at them are given in the Inkberry-ARB
Interface document. This document gives the internal structure, the
schedule and the derived budgets.

1.1 Throughput
--------------

One matching leaves every 10 cycles, so the block makes 85 M matchings a
second at 850 MHz. A port granted in every slot moves 320-byte cells at
85 M x 2560 bit = 217.6 Gb/s. ``ITERATIONS`` is 5 and may be set from 4
to 6 without changing the slot length.

2 Clocks, resets and modes
==========================

The clocks and modes below are used with these names in the RTL, the
constraints and the sign-off configuration.

============  ==========================  =======================================
Name          Period                      Use
============  ==========================  =======================================
core_clk      1.176 ns, 10 ns in shift    datapath, SRAMs, registers
ring_clk      10 ns                       ring node and its side of the handshake
func          .                           functional mode, ``scan_en`` = 0
shift         .                           scan shift at 100 MHz, ``scan_en`` = 1
============  ==========================  =======================================

The two clocks are asynchronous. Each crossing uses the ``sync_2ff``
wrapper or a request and acknowledge handshake whose data is held stable
while the receiving side may read it (section 9). Crossing paths are bounded by a maximum delay
of one core period, with no hold check.

Each reset enters a ``reset_sync`` wrapper in its own domain. The wrapper
holds two flip-flops with asynchronous clear, which synchronize the
release, followed by two plain flip-flops on the same clock. Only the
last one drives the domain's reset, ORed with ``scan_en`` for scan shift.
Every other flip-flop, the ring output register included, resets
synchronously, because ASAP7 scan flip-flops have no asynchronous reset.

The plain stages are needed because the asynchronous clear can fall
just before a clock edge. Flip-flops that sampled the reset directly
would then split at that edge, for example the ring node's request
address and data cleared while the request stays high, or ``gnt_valid``
high for a cycle with cleared data. With the plain stages a reset both
asserts and releases on one edge for the whole domain. Edges are counted
from the first rising edge of the domain's clock that samples the reset
input at its new level (edge 1), as below.

======================================  ======
Event                                   Edge
======================================  ======
synchronizer output falls               2
first edge that loads reset values      3
synchronizer output rises               4
first edge out of reset                 5
======================================  ======

The clock must run while a reset input is low, and the input must stay
low for at least one full cycle of its clock. The reset synchronizers
are left out of the scan chains.

2.1 Clock gates
---------------

The SRAM clock pins draw nearly all of the macros' Liberty power, about
2.7 pJ a pin a cycle, so the SRAM clocks and three register groups that
load rarely are gated to lower the power and the static IR drop. Each gate is an instance of the ``clock_gate`` wrapper, which
holds a latch model in the RTL and is replaced in synthesis by exactly
one ASAP7 integrated clock-gating cell (``ICGx2_ASAP7_75t_L``). The
clock-tree stage must put a clock buffer behind every gate, so that no
gate drives an SRAM clock pin or a register cluster directly.

A gate's enable is the same signal that drives the macro's enable pin or
the register's load at the edge that the gate opens. It is computed in
the cycle before that edge and goes through no extra register, so gating
moves no access by a cycle. The gates are listed below.

==========================  =====  ===========================  ===========================================
Group                       Gates  Clocked pins or flops        Enable
==========================  =====  ===========================  ===========================================
queue macro read clock      8      ``rclk`` of ``voq_ram``      the bank's read issue (``issue_valid``),
                                                                which also drives ``ren_in``
queue macro write clock     8      ``wclk`` of ``voq_ram``      initialization or the write stage's valid,
                                                                which also drives ``wen_in``
calendar macro clock        6      ``clk`` of ``cal_ram``       the copy's ``ce_in``: initialization, a
                                                                commit to the standby copy or the slot read
calendar entry register     1      256 flip-flops               ``entry_load``, the slot read registered,
                                                                so the entry loads at edge 0
calendar staging words      6      32 flip-flops each           a ring write to that ``CAL_DATA`` word
==========================  =====  ===========================  ===========================================

The calendar enables take the copy roles from the next-state copy select
(``read_copy``), so the slot 0 read at the wrap edge clocks the macros of
the new active copy. The macro models and Liberty views need no clock
edge while their enable is low, and the read data holds until the next
read, so a closed gate changes nothing at a macro output.

Every enable is ORed with the domain's synchronized reset, so each gate
is open while the core reset is asserted and the gated flip-flops load
their reset values like the rest of the domain. ``scan_en`` drives every
gate's test enable, so shift mode clocks every flip-flop. In OpenSTA a
gate whose test enable is held at 1 passes no rising edge, so the flow's
own shift-mode timing leaves the gated registers and macro pins untimed,
and sign-off times them.

The following are never gated:

- Port registers, because sign-off holds them within 5% of the period of
  the mean clock arrival, and a gate adds latency to some of them.
- Synchronizers and reset synchronizers, because every stage must sample
  every edge.
- The request registers, because they take the snapshot at edge 0, the
  calendar merge at edge 1 and clear matched rows at edges 2 to 6. A gate
  open once a slot would lose the merge and the clears.
- The registered priority masks of the arbiters. A mask has no load of
  its own and follows its pointer with one edge of delay, so a gate
  opened by the pointer's advance would keep the old pointer. The masks
  also launch the thinnest setup paths of the iteration loop at the slow
  corner, where a gate adds clock latency that the tree does not share
  with the capturing registers.
- The bank pipeline stages, pipeline valid bits and every one-cycle
  pulse (grant and output selects, queue events, occupancy steps, drop
  and mix flags, conflict count). A pulse must fall at the next edge, and
  behind a closed gate it would repeat until the gate opens again. The
  update stage also launches thin setup paths to the egress port
  registers.

3 Units
=======

The RTL has one module per file. The units are listed below with their
jobs.

===============  ======  =========================================================
Module           Count   Job
===============  ======  =========================================================
slot_timer       1       slot phase 0 to 9, slot index, ``slot_sync``,
                         initialization counter
arrival_port     32      arrival port register and field decode
voq_bank         8       queue entries of four inputs, read-modify-write pipeline
                         with write forwarding, thresholds, grant read queue
request_matrix   1       nonempty and more-than-one bits of the 1024 queues
calendar         1       active and standby copies, slot read, conflict
                         resolution, standby writes, swap at wrap
matcher          1       snapshot, calendar merge, iSLIP iterations, pointers,
                         read budget
rr_arbiter       64      registered priority mask and first-at-or-after select
backpressure     1       total occupancy, global XOFF, per-input message queues
grant_port       32      grant port register
egress_port      32      egress notice port register
ring_node        1       ring pass-through, frame decode, ring side of the
                         handshake
reg_file         1       configuration and status registers, core side of the
                         handshake
voq_ram          8       ``fakeregfile_128x64`` wrapper
cal_ram          6       ``fakeram_256x64`` wrapper
sync_2ff         .       two-stage synchronizer wrapper
reset_sync       2       reset synchronizer wrapper
===============  ======  =========================================================

4 Slot schedule
===============

Edge numbers count ``core_clk`` edges from the slot's request snapshot
(edge 0). A pair is final at the edge where its accept, or its calendar
reservation, is registered.

=========  ==========================================================================
Edge       Action
=========  ==========================================================================
9 before   calendar read for slot index ``s`` taken by the active copy
0          ``slot_sync`` rises; calendar entry resolved into reserved inputs and
           outputs and registered; snapshot loads into the request registers
1          iteration-1 requests registered with the calendar merge; arrivals
           sampled into the arrival port registers
2          iteration 1 registered; calendar pairs and iteration-1 accepts
           final; arrival updates of the request matrix
3 to 6     iterations 2 to 5 registered, one an edge (edge ``k + 1`` for
           iteration ``k``)
f + 1      earliest bank read of a pair final at edge ``f``; one read a bank an
           edge, grant reads before arrival reads
9          last edge at which a grant read may be taken
10         latest load of the grant and egress port registers
=========  ==========================================================================

The iteration loop must close in one cycle: 32 grant selects, the
transpose, 32 accept selects, the read budget and the matched-input and
matched-output update. The requests of each iteration are held in 1024
registers, which take the snapshot at edge 0 and the snapshot merged
with the calendar at edge 1, and are cleared row by row as inputs are
matched, so request masking and the
calendar merge stay out of the loop. A matched output is closed by one
flag per output at the last gate of its grant select. Pointers move only on
first-iteration accepts, and each arbiter's priority mask is registered
from its pointer, which takes the mask decode out of the loop.
The matcher is a 32 x 32 crosspoint array whose cell ``(i, j)`` holds the
request, grant and accept bits of that pair, so the transpose is local
wiring.

A bank reads one entry a cycle, from edge 3 to edge 9 for grants, and the
read budget of the Interface document (section 3.5) keeps every grant
within that window. A grant read at edge ``e`` loads the grant and egress
port registers at edge ``e + 1``, so the grants and notices of one
matching are seen in cycles 4 to 9 of its slot and in cycle 0 of the
next. The budget is a departure from plain iSLIP: at 5
iterations, a bank whose four inputs are all unmatched until iteration 5
matches at most three of them in that slot.

5 Queue state
=============

5.1 Queue entry
---------------

Bank ``b`` serves inputs ``4b`` to ``4b + 3`` and holds the entry of
queue ``(i, j)`` at address ``{i[1:0], j[4:0]}`` of its
``fakeregfile_128x64``. The entry has the fields below.

=======  ===========  ===============================================
Bits     Field        Meaning
=======  ===========  ===============================================
13:0     occupancy    cells in the queue
28:14    head_seq     sequence number of the head cell
43:29    tail_seq     sequence number of the last arrival
44       xoff         queue in the XOFF state
48:45    profile      ``{kind, class}`` of the arrival that found the
                      queue empty
63:49    .            written 0
=======  ===========  ===============================================

5.2 Bank operations
-------------------

A bank takes an arrival in the cycle after its port register loads, and a
grant in the cycle after the matcher registers the pair. Each needs one
read-modify-write of the queue's entry. Grant reads go first, and arrival
reads fill the other cycles from edge 2. With at most four grants and
four arrivals a slot, every arrival read is taken by edge 10. A grant read
merges with a waiting arrival on the same queue into one update.

The write of an entry lands at most three edges after its read, so the
bank forwards every write that is still in flight to a later read of the
same entry. The grant and egress port registers load from the read data,
after forwarding, at the edge after the read.

The update is as follows.

==========  ===========================================================
Operation   New entry
==========  ===========================================================
arrival     occupancy + 1 (dropped at 16383); head, tail and profile
            set from the arrival if the queue was empty, else tail only;
            XOFF check
grant       occupancy - 1; head + 1; XON check; the grant carries the old
            head
both        the grant, then the arrival, in one write; the arrival is
            dropped if the occupancy read, before the grant, is 16383
==========  ===========================================================

An arrival is judged full against the occupancy that its queue held
before any grant of the arrival's own slot (release 1.3). A bank may read
an arrival at edge 2, before the matcher has made the queue's pair final
(as late as edge 6), and may read it merged with the grant later in the
slot; both orders come to the same result only if the full test ignores
the grant. The merged update therefore tests the occupancy as read,
beside the decrement, so the accept select of the increment no longer
waits for the decrementer: the test adds no depth to the occupancy path.
An arrival read on its own before the grant writes an unchanged entry,
which the bank forwards to the grant's read while the write is still in
flight, so the grant reads 16383 and writes 16382 in either order. The
request matrix's exact write gives nonempty and more-than-one set at
16382 and 16383 alike, and a dropped arrival changes neither bit, so its
rules are unchanged. Release 1.2 kept a merged arrival (occupancy stayed
16383) and dropped one read before the grant; release 1.3 drops both.

An arrival that finds its queue holding cells of another profile is
queued under the queue's profile and flagged in the write stage beside
the drop flag, whether or not it is dropped. The emptiness test is made
on the old occupancy, in parallel with the decrement, so it adds no depth
to the occupancy path. The eight bank flags are added each cycle and
counted in ``MIX_COUNT`` in the register file, as for ``DROP_COUNT``.

5.3 Request matrix
------------------

The request matrix holds two bits for each queue, nonempty and
more-than-one, in flip-flops. It must be exact at every snapshot, with no
empty queue shown as nonempty and no waiting cell missed. Three kinds of
update keep it so.

==========================  ===================================================
Event                       Update
==========================  ===================================================
arrival, at edge 2          more-than-one takes the current nonempty; nonempty
                            is set
grant, one edge after the   nonempty takes more-than-one
pair is final
exact write, at most two    both bits from the new occupancy; an arrival or
edges after the bank read   grant update in the same cycle is applied on top
==========================  ===================================================

An arrival dropped at a full queue changes neither bit. A grant update
leaves more-than-one as it was until the exact write of the same
operation, which always lands before the queue can be granted again. An
exact write that lands late would undo an arrival update of the next
slot, so the two-edge bound is part of this rule.

6 Calendar
==========

The calendar holds two copies (active and standby) of 256 entries of 192
bits, each copy in three ``fakeram_256x64`` macros. Macro ``m`` of a copy
holds entry bits ``64m + 63`` to ``64m``. The active copy is read once a
slot, at edge 9 of the slot before, with the next slot's index, and the
entry is resolved and registered at edge 0. Ring writes stage a whole entry in
``CAL_DATA`` and a commit writes the three standby macros together, since
the macros have no write mask. The active-copy select changes at
edge 9 of slot 255 after a swap request, so the read for slot 0 uses the
new copy.

7 Backpressure
==============

Thresholds are checked in the bank's update, against the profile levels
of the queue's new profile. The bank sends each XOFF or XON event to the
backpressure unit, which keeps a four-deep message queue for each input
and sends one message a cycle. An input can cause at most two events a
slot (one arrival and one grant), so the queue never fills. The total
occupancy changes by each bank update and drives the global bit with
hysteresis between ``GLOBAL_XOFF`` and ``GLOBAL_XON``.

8 Initialization
================

After core reset the slot timer counts 256 initialization cycles. In each,
all eight queue macros and all six calendar macros write zero at the
count's address (the queue macros at its low seven bits). The global bit
stays 1, arrivals are refused and no slot starts. In the cycle after the
last write, every XOFF link carries the clear message, and in the next
cycle slot 0 begins.

9 Ring node
===========

The ring node passes every word after two ``ring_clk`` cycles. It decodes
a frame when a header sits in its first stage and the word at its input
is valid with ``ring_in_sof`` low. A word with ``ring_in_sof`` high always
starts a new frame, so a header followed directly by another header is
passed on without starting an access.

A register access crosses to the core through a four-phase handshake:
the ring side holds address, data and direction stable and raises the
request, the core side carries out the access once, loads the read data
and error flag and raises the acknowledge, and both are withdrawn in
turn. The request, the acknowledge and the core-in-reset level each pass
through ``sync_2ff``. The core side takes a request only after it has
seen the request low once since its reset, so an access is never
repeated after a core reset.

The ring side reads the outcome of an access only after it has seen the
acknowledge fall, and never from the core-in-reset level when the core
took the request. The core side changes the read data only when it takes
an access, and the error flag only in an edge of the acknowledge. A core
reset with the acknowledge high drops the acknowledge and sets the error
flag in the same edge, so the outcome does not depend on the order in
which the two synchronizers show the reset. The core-in-reset level ends
in error an access that the core never took, and refuses new ones.

A swap request carries the copy that is to become active. The calendar
keeps it pending only while that copy is not the one being read, so a
request delivered twice acts as once.

10 Physical plan
================

10.1 Outline
------------

The outline is a landscape rectangle of 1.5:1, fixed at RTL freeze. Its
area comes from 55% utilization (standard cells after scan plus macros,
over the core) of the frozen netlist, and the long side runs east to
west. The chip can feed the block's M7 straps only at the north and south
edges, so this orientation makes each strap 156 um long instead of
232 um. A later netlist changes the utilization and leaves the outline
as it is. The sizes are whole sites and rows, as below.

==============================  ====================================
Item                            Figure
==============================  ====================================
core, width x height            227.880 x 151.740 um (4,220 sites of
                                0.054 um, 562 rows of 0.27 um)
core inset on every side        2.16 um
die, width x height             232.200 x 156.060 um
die area                        36,237.1 um2
utilization, frozen netlist     55.03% (19,028.7 um2 in 34,578.5 um2)
==============================  ====================================

10.2 Floorplan
--------------

The floorplan follows the data flow. Each side's VOQ banks stand in one
column beside the inputs they serve, with the port registers and bank
pipelines between the column and the edge. The calendar forms one row
along the north with the ring node and register file above it, the
matcher fills the centre, and the egress notice registers lie along the
south edge. The regions are listed below.

=================  ============================================================
Region             Contents
=================  ============================================================
west band          arrival, grant and XOFF port registers of inputs 0 to 15,
                   pipelines of banks 0 to 3, 14.04 um wide
west column        VOQ banks 0 to 3 stacked south to north, R0 so that the
                   pins face the west band, bank ``b`` beside inputs ``4b`` to
                   ``4b + 3``
east band, column  the mirror image for inputs 16 to 31 and banks 4 to 7 (MY)
north band         ring node and register file, 10.38 um between the calendar
                   row and the north core edge
calendar row       three pairs along the north, copy 0 and copy 1 of one part
                   in each pair, facing a shared pin channel
centre             request matrix, snapshot and matcher
south band         egress notice registers, output 0 at the west end
=================  ============================================================

Both copies of a calendar part feed the same 64 bits of the entry
select, so they share one pin channel. Every macro pin lies on the
macro's own west edge, so copy 0 is mirrored (MY) to face east and copy 1
stays R0. A pin channel is a soft blockage, which keeps logic out during
global placement and still lets legalization bring the macros' repair
and hold buffers in. The placement rules are given in the table below.

==============================  ================================================
Rule                            Figure
==============================  ================================================
halo on every macro             1.08 um
macro origin                    on the site grid, y on a 2.16 um grid so that
                                every M4 macro pin lies on an M4 track
VOQ column                      14.04 um from the core edge (14.05 um on the
                                east, on the site grid), pitch 36.72 um, first
                                macro at y = 6.48 um, 3.12 um between macros
space between any two macros    both halos and 3 rows (2.97 um) or more
calendar row                    y = 101.52 to 143.52 um, at least 8 um below the
                                north core edge
calendar pin channel            14.04 um between the macros of a pair, three
                                channels, the spare width shared equally before,
                                between and after the pairs
well taps                       every site within 30 um of a tap
==============================  ================================================

10.3 Pins
---------

Pins of one input (arrival, grant, XOFF) sit together. Input 0 is at the
south end of the west edge and input 16 at the south end of the east
edge, numbers rising northward. Egress notices are on the south edge,
output 0 at the west. Ring, clocks, resets, ``slot_sync`` and scan are on
the north edge. The pin map is given below.

=====  =====  =====  ==========  ===================================================
Edge   Layer  Pins   Pitch (um)  Order
=====  =====  =====  ==========  ===================================================
west   M4     896    0.144       inputs 0 to 15, south to north, each input's 56
                                 pins centred in its sixteenth of the core height
east   M4     896    0.144       inputs 16 to 31, in the same way
south  M5     704    0.288       outputs 0 to 31, west to east, each output's 22
                                 pins centred in its thirty-second of the core width
north  M5     90     0.144 min.  ring, clocks, resets and ``slot_sync`` at the
                                 centre with ``core_clk`` in the middle; each
                                 core scan chain's pins above the seventh of the
                                 core that it stitches
=====  =====  =====  ==========  ===================================================

Within an input's group the pins run ``arr_valid``, ``arr_data``,
``gnt_valid``, ``gnt_data``, ``xoff_valid`` and ``xoff_data``, lowest bit
first, and within an output's group ``egr_valid`` and then ``egr_data``.
The side pins stand on every third M4 track (0.048 um pitch), because
896 pins at 0.24 um would need 215 um of edge. Every pin is 0.24 um long
and centred on a track of its layer.

10.4 Power grid
---------------

M7 is the top layer of the stack, so the chip can reach the block's grid
only where its M7 straps cross the block's north and south edges. Supply
enters each M7 strap at its two ends, and these points are the sources
for static IR analysis, with each calendar macro at 3 mW and each queue
macro at 5 mW on top of its Liberty power. The straps are given below.
No shape is drawn on M8, M9 or their vias.

=========  =====  ==========  ==========  ==============================================
Layer      Dir.   Width (um)  Pitch (um)  Placement
=========  =====  ==========  ==========  ==============================================
M7         V      0.416       10.8        a pair a net at each chip-grid position, 0.54
                                          um either side of x = 2.7 + 10.8 k (VDD) and
                                          8.1 + 10.8 k (VSS)
M6         H      0.416       10.8        VDD and VSS 5.4 um apart
M5         V      0.216       5.4         VDD and VSS side by side
M5 (VOQ)   V      0.408       2.16        over each queue macro, on its M4 supply bars
M5 (cal.)  V      0.120       2.16        over each calendar macro
M1, M2     H      0.018       0.54        follow-pin rails
=========  =====  ==========  ==========  ==============================================

The chip grid carries the same M7 pairs. Track shares are counted by one
definition for the grid stage and the layout check: a track is taken where
a minimum-width wire on it would come closer to a strap than the spacing
rule for the strap's width. The shares are 21.8% on M7 (limit 25%), 11.3%
on M6 (limit 15%) and 15.2% on M5. M5 straps of 0.504 um (23.2% of its
tracks) left 533 overflowed M5 edges and 288 on M7 in global routing of
run r10, against 131 and 8 at 0.216 um, so the core's M5 straps are sized
to the router's demand and the wider M5 stays over the queue macros.

10.5 Clock tree and scan
------------------------

``core_clk`` enters at the north edge. The SRAM clock pins are balanced
with the register tree, and clock nets are routed on M5 and M6 with
double width and double spacing. The clock gates of section 2.1 are
the only ones in the design.
Port registers are never gated, because sign-off holds them within 5% of
the period (58.8 ps) of the mean clock arrival. Scan has 8 chains stitched by location, seven on ``core_clk`` and
one on ``ring_clk``. Cells are LVT, with SLVT on at most 28% of cells,
first on the arbiter stages of the iteration loop.

11 Budgets
==========

11.1 Timing
-----------

The budgets below are derived at SS, 0.63 V, 100 C.

==============================  ================================================
Budget                          Figure
==============================  ================================================
core period                     1.176 ns, less 35 ps uncertainty and 5% derate
                                on the data path, about 1.09 ns usable
iteration path                  about 1.0 ns with registered priority masks, the
                                crosspoint array and SLVT on the arbiter stages
SRAM read to port register      about 0.24 ns macro, 0.3 ns forwarding, select and
                                wire; the macro's typical-only view carries a 10%
                                derate, so this path is an estimate
arrival input                   530 ps outside, 646 ps for the port register's
                                setup and wire
grant and XOFF outputs          470 ps outside, 706 ps for clock to output and wire
egress notice output            590 ps outside, 586 ps inside
ring ports                      5 ns of the 10 ns ring period outside
==============================  ================================================

11.2 Area and outline
---------------------

The outline was derived from the synthesized netlist at RTL freeze (run
r05 of the run table) as below.

==============================  ==============
Item                            Area (um2)
==============================  ==============
standard cells, synthesized     11,623.5
scan flip-flop allowance        944.6
macros (8 + 6)                  6,460.6
core at 55% utilization         34,597.7
==============================  ==============

The core is 227.880 x 151.740 um, 1.5:1 with the long side east to west,
and a 2.16 um ring on every side gives a die of 232.200 x 156.060 um
(36,237.1 um2). The outline's goal is at most 36,275 um2. The first
outline was the same area upright (156.222 x 232.200 um). It was turned
so that the M7 straps, which are fed only at the north and south edges,
are 156 um long instead of 232 um. The netlist with clock gates has
94,976 cells, the 14 macros included.

11.3 Static IR drop
-------------------

The limit is 3% per rail (21 mV at 0.7 V). For a block fed at its north
and south edges the worst drop is close to I x (H / W) / (8 G), where I is
the supply current, H / W the outline's height over its width and G the
sum over the vertical grid layers of each net's metal share over the
layer's sheet resistance (0.401 ohm a square on M7, 0.463 on M5). The
eight queue macros draw about half of the current in two columns, so the
worst point lies at a queue macro, and each factor below was measured
there with the flow's own grid analysis at placement (run r08) on the
power map of run r07.

================================  ==============================  ==========  ==========
Change                            Factor attacked                 VDD (mV)    VSS (mV)
================================  ==============================  ==========  ==========
none (run r07's grid, upright)    .                               205.2       212.9
paired M7, wider M5 and M6        G from 0.17 to 0.39             114.2       121.8
outline turned                    H / W from 1.50 to 0.67         127.3       136.1
both                              .                               73.9        80.5
SRAM clocks gated                 I, 20.4 mW less macro power     175.7       182.0
all three                         .                               65.6        71.3
================================  ==============================  ==========  ==========

The grid can be widened, within the track limits of section 10.4, and
this halves the drop. With every means together the drop is about three
times the limit, so the limit needs feeds inside the outline, every
38.9 um or less along the straps, which a seven-metal stack does not
have. The sign-off figure of the routed design stands in the run record
and the integration notes give the feed spacing as a requirement on the
chip plan.
