=============================
Inkberry-ARB Interface
=============================

1 Overview
==========

Inkberry-ARB (level ``inkberry_arb``) is the cell-slot arbiter of a
32-port switch. This document gives what is seen at its ports and
registers, to the cycle where the behaviour is fixed and as a bound where
the order is free. Port and field layouts hold for every value of the
``ITERATIONS`` parameter (4 to 6).

Two clocks serve the block. ``core_clk`` runs at 850 MHz (1.176 ns) and
clocks every port except the ring. ``ring_clk`` runs at 100 MHz and is
asynchronous to ``core_clk``. All inputs are sampled and all outputs are
driven on the rising edge of their clock. Every output comes straight
from a flip-flop.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. Per-port fields are packed,
indexed by port number, so input ``i`` uses ``arr_data[24*i +: 24]`` and
``gnt_data[21*i +: 21]``.

====================  =====  ======  =========  =============================================
Port                  Dir    Width   Clock      Meaning
====================  =====  ======  =========  =============================================
``core_clk``          in     1       .          core clock
``ring_clk``          in     1       .          ring and register clock
``core_rst_n``        in     1       async      core reset, active low
``ring_rst_n``        in     1       async      ring reset, active low
``slot_sync``         out    1       core_clk   high in cycle 0 of every slot
``arr_valid``         in     32      core_clk   arrival present, one bit per input
``arr_data``          in     768     core_clk   arrival word, 24 bits per input
``gnt_valid``         out    32      core_clk   grant present, one bit per input
``gnt_data``          out    672     core_clk   grant word, 21 bits per input
``xoff_valid``        out    32      core_clk   XOFF message present, one bit per input
``xoff_data``         out    256     core_clk   XOFF word, 8 bits per input
``egr_valid``         out    32      core_clk   egress notice present, one bit per output
``egr_data``          out    672     core_clk   egress notice word, 21 bits per output
``ring_in_valid``     in     1       ring_clk   ring word present
``ring_in_sof``       in     1       ring_clk   ring word is a frame header
``ring_in_data``      in     32      ring_clk   ring word
``ring_out_valid``    out    1       ring_clk   ring word present
``ring_out_sof``      out    1       ring_clk   ring word is a frame header
``ring_out_data``     out    32      ring_clk   ring word
``scan_en``           in     1       .          scan shift enable, 0 in functional mode
``scan_in``           in     8       .          scan chain inputs
``scan_out``          out    8       .          scan chain outputs
====================  =====  ======  =========  =============================================

2.2 Word formats
----------------

The per-port words have the fields below, most significant first.

=============  ========  ==========================================================
Word           Bits      Fields
=============  ========  ==========================================================
arrival        23:0      seq[23:9], class[8:6], kind[5], dest[4:0]
grant          20:0      kind[20], output[19:15], seq[14:0]
egress notice  20:0      kind[20], input[19:15], seq[14:0]
XOFF           7:0       clear[7], global[6], on[5], queue[4:0]
=============  ========  ==========================================================

``kind`` is 1 for a calendar (TDM) cell and 0 for a packet cell. In an
arrival it selects the queue's threshold profile together with ``class``.
In a grant and an egress notice it is 1 when the pair was granted by the
calendar and 0 when it was granted by packet matching. ``queue`` in an
XOFF word is the output of the queue, the input being the link's own.

2.3 Slot timing
---------------

A slot is exactly 10 ``core_clk`` cycles. Cycle 0 of a slot is the cycle
in which ``slot_sync`` is high. Edge ``n`` of a slot is the rising edge
that starts cycle ``n``, so edge 0 raises ``slot_sync`` and edge 10 is
edge 0 of the next slot. The first slot after a reset has calendar slot
index 0, and the index rises by one a slot, wrapping from 255 to 0.

The table below gives the timing at the ports.

====================  ==============================================================
Event                 Timing
====================  ==============================================================
arrival               ``arr_valid[i]`` and ``arr_data`` are sampled at edge 1 only,
                      the edge that ends the cycle in which ``slot_sync`` is high;
                      at most one arrival per input and slot
request snapshot      taken at edge 0 of each slot, so an arrival sampled in slot
                      ``s`` can first be granted in slot ``s + 1``
grant, egress notice  ``gnt_valid[i]`` and ``egr_valid[j]`` are high together for
                      one cycle, the grant on the input's link and the notice on
                      the output's link, in one of cycles 4 to 9 of the slot whose
                      snapshot made the grant or in cycle 0 of the next slot
XOFF message          ``xoff_valid[i]`` high for one cycle per message, at most one
                      message per input and cycle, within 20 cycles of the edge
                      that sampled the arrival or loaded the grant that caused it
global XOFF           ``xoff_data[8*i+6]`` is a level, the same on every link and
                      valid in every cycle, and follows the total within 20 cycles
                      of the edge that sampled the arrival or loaded the grant that
                      changed it
====================  ==============================================================

The order of grants within a slot is free. Every pair granted from the
snapshot of slot ``s`` appears in cycles 4 to 9 of slot ``s`` or in cycle 0
of slot ``s + 1``, for every value of ``ITERATIONS``. Cycles 1 to 3 carry
no grant or notice. A grant in cycle 0 belongs to the slot before, so a
receiver closes the grants and notices of slot ``s`` after cycle 0 of slot
``s + 1``. While ``xoff_valid[i]`` is low, bits ``clear``, ``on`` and
``queue`` of that link are 0. While ``gnt_valid[i]`` or ``egr_valid[j]``
is low, that word is 0.

3 Arbitration
=============

3.1 Queues and the snapshot
---------------------------

The block keeps one virtual output queue for each input ``i`` and output
``j``, 1024 in all, with an occupancy of 0 to 16383 cells. An arrival
from input ``i`` with destination ``dest`` adds one cell to queue
``(i, dest)``. A grant of pair ``(i, j)`` removes one cell from queue
``(i, j)``. An arrival to a full queue (16383) is dropped and counted in
``DROP_COUNT``. The queue is judged full on its occupancy before any grant
of the arrival's own slot, so an arrival to a full queue is dropped even
when the same slot grants that queue (section 6).

The snapshot of slot ``s`` holds, for each queue, whether it held at least
one cell after every arrival sampled in slots before ``s`` and every grant
made from snapshots before ``s``. Arrivals sampled in slot ``s`` itself are
not in it. The snapshot is exact: a queue that is empty is never shown as
nonempty, and a queue holding a cell is never shown as empty.

3.2 Sequence numbers
--------------------

Every arrival carries the cell's sequence number. The ingress numbers
the cells of each queue consecutively, modulo 2^15. A grant and its
egress notice carry the sequence number of the queue's head cell. The
head of a queue that is empty takes the sequence number of the next
arrival, and each grant moves the head on by one. A grant and an arrival
on one queue in one slot give the same head and grant either way,
because the numbers are consecutive. The block does not check the
numbers.

3.3 Calendar reservations
-------------------------

The active calendar copy holds one entry for each slot index. An entry
holds, for each output ``j``, a valid bit and a reserved input. In slot
``s`` the entry of slot index ``s mod 256`` is applied as follows.

1. Outputs are taken in ascending order. A valid reservation of output
   ``j`` for input ``i`` stands unless a lower-numbered output already
   holds input ``i``. A reservation that does not stand is dropped, and
   ``CONFLICT_COUNT`` rises by one for it. Output ``j`` is then free.
2. Each standing reservation removes its input and its output from
   packet matching in this slot, whether or not the queue holds a cell.
3. A standing reservation whose queue is nonempty in the snapshot is
   granted with ``kind`` 1. One whose queue is empty grants nothing.

3.4 Packet matching
-------------------

The remaining inputs and outputs are matched by iterative round-robin
matching (iSLIP) over the snapshot's nonempty queues, ``ITERATIONS``
times (5 as built). Output ``j`` keeps a grant pointer ``g[j]`` and input
``i`` an accept pointer ``a[i]``, all 0 after reset. In each iteration:

1. Each unmatched output grants the first requesting unmatched input at
   or after ``g[j]``, in ascending order modulo 32. An input requests
   output ``j`` when queue ``(i, j)`` is nonempty in the snapshot.
2. Each unmatched input that received grants accepts the first at or
   after ``a[i]``, in the same order.
3. The read budget (3.5) may cancel some accepts. Each accept that
   stands matches the pair for the slot, with ``kind`` 0.
4. In the first iteration only, each standing accept of ``(i, j)`` sets
   ``g[j]`` to ``i + 1`` and ``a[i]`` to ``j + 1``, modulo 32.

Pointers move only in the first iteration, and only for accepts that
stand. When ``CTRL.match_enable`` is 0 no pair is granted, calendar
pairs included, and no pointer moves. The value of ``match_enable`` in
cycle 0 of a slot applies to the whole slot.

3.5 Read budget
---------------

Inputs are grouped in eight banks of four (bank ``b`` holds inputs
``4b`` to ``4b + 3``). Every granted pair needs one read of its bank, a
bank gives one such read per cycle, and the last may be taken at edge 9.
The matcher therefore limits each bank. This departs from plain iSLIP.

Pairs from the calendar and iteration 1 become final at edge 2, and
pairs from iteration ``k`` at edge ``k + 1``. Let ``w(k)`` be the number
of the bank's pairs that are final at or before edge ``k`` and whose read
has not yet been taken at an edge before ``k + 1``, where one read is
taken at each edge from 3 onwards while any are waiting. In iteration
``k`` the bank may add at most

    ``B(k) = (8 - k) - max(w(k) - 1, 0)``

new pairs. Where more of its inputs would accept, the lowest-numbered
inputs keep their accepts and the others are cancelled and stay
unmatched. With ``ITERATIONS`` at 5 the limit only acts in the last
iteration of a bank whose four inputs are all unmatched until then: three
of them may be matched, and the fourth waits for the next slot.

4 Backpressure
==============

4.1 Queue thresholds
--------------------

An input-output pair carries cells of one kind and one class from the
arrival that finds its queue empty until the queue is empty again. That
arrival sets the queue's profile ``{kind, class}``, one of 16, and later
arrivals do not change it. An arrival that finds its queue nonempty with
another profile is counted in ``MIX_COUNT``, dropped or not, and is
otherwise handled as usual under the queue's profile.

Profile ``p`` has an XOFF level ``QUEUE_XOFF[p]`` and an XON level
``QUEUE_XON[p]``. A queue in the XON state that an arrival brings to an
occupancy at or above its XOFF level enters the XOFF state and sends a
message with ``on`` 1. A queue in the XOFF state that a grant brings to an
occupancy at or below its XON level returns to XON and sends a message
with ``on`` 0. Levels are read when the queue is updated, so a changed
level acts at the queue's next update. Messages are sent on the link of
the queue's input. The messages of one queue leave in order, and the
order between two queues of one input is free.

4.2 Global threshold
--------------------

The total occupancy of all queues is compared with ``GLOBAL_XOFF`` and
``GLOBAL_XON``. The global bit rises when the total reaches the XOFF level
and falls when it returns to the XON level or below. The comparison is
made in every cycle, so a changed level acts without a change of the
total. Where the total is at or above ``GLOBAL_XOFF`` and at or below
``GLOBAL_XON``, the bit is 1. It is 1 during core reset and
initialization.

4.3 Round trip
--------------

An ingress that sees XOFF for a queue may still send the cells already on
their way. Software sets each XOFF level so that the level plus the round
trip fits the ingress buffer (Berger, Reducing External Speedup
Requirements for Input-queued Crossbars, section II). The round trip at
this block is at most 20 cycles from arrival to message, plus two slots of
arrivals already sent.

5 Register ring
===============

5.1 Frames
----------

The ring carries 32-bit words on ``ring_clk``. A frame is two words in
consecutive cycles: a header with ``ring_in_sof`` high and a data word
with it low. Every word leaves the node exactly two ``ring_clk`` cycles
after it arrives, with ``valid`` and ``sof`` as they came. A node acts
only on a header whose data word follows in the next cycle. A word with
``sof`` high always begins a new frame and ends any unfinished one, so a
header followed directly by another header starts no access, and the
second header is handled as a frame of its own. A frame cut by a reset
anywhere on the ring is lost (7.2), and the master sends it again.

The header has the fields below.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
31:24    hop         nodes still to pass; the node that receives 0 is the target
23:22    op          0 write, 1 read, 2 fetch result, 3 no operation
21       not_taken   set by the target when it cannot start the access
20       error       in a fetch reply: the last access ended in error
19       busy        in a fetch reply: an access is still open
18:10    .           passed unchanged
9:0      address     register word address
=======  ==========  ===========================================================

Every node passes a header on with ``hop`` decremented by one, modulo
256, so the target passes it on with ``hop`` 255. The target handles the
frame as follows.

=========  ====================================================================
op         Action at the target
=========  ====================================================================
write      starts a write of the data word if no access is open and the core
           is out of reset and initialized, else sets ``not_taken``
read       starts a read if it can, as for a write, else sets ``not_taken``;
           the data word passes unchanged
fetch      sets ``busy`` and ``error`` from the node's status and replaces the
           data word with the data of the last read that completed; after a
           read that ended in error, the data word is free
no op      passes the frame unchanged but for ``hop``
=========  ====================================================================

An access is open from the frame that starts it until the core's
acknowledge has been seen and withdrawn, at least 5 and at most 10
``ring_clk`` cycles. A write or read frame to this node that arrives while
an access is open comes back with ``not_taken`` set, and the ring master sends it
again. An access that follows the previous one by 10 ring cycles or more,
header to header, is always taken, so this is the minimum spacing for one
node. Read data is collected by a fetch frame sent after the read has
closed.

An access ends in error when its address is unmapped, when it writes a
read-only register, or when the core enters reset before it has
withdrawn its acknowledge of the access. A write that ended in error
changed nothing. An access whose acknowledge the core withdrew before a
reset was carried out, and a read returns the value from before the
reset. The node takes the outcome from the core's acknowledge alone, so
where the core's reset and its acknowledge reach the ring side together,
the outcome is still the one stated here.

5.2 Registers
-------------

The registers are 32 bits wide and lie in the core domain. Unlisted bits
read 0. Counters wrap and are cleared by any write, so a clear sent again
after a cut frame clears again.

=========  ==================  ======  ==========  ============================================
Address    Name                Access  Reset       Fields
=========  ==================  ======  ==========  ============================================
0x000      CTRL                RW      0x00000001  [0] match_enable
0x001      STATUS              RO      .           [0] init_done, [1] swap_pending,
                                                   [2] active_copy, [3] global_xoff,
                                                   [15:8] slot index
0x002      GLOBAL_XOFF         RW      0x00004000  [23:0] level
0x003      GLOBAL_XON          RW      0x00002000  [23:0] level
0x004      TOTAL_OCCUPANCY     RO      0           [23:0] cells in all queues
0x010+p    QUEUE_XOFF[p]       RW      0x00000040  [13:0] level of profile p = {kind, class}
0x020+p    QUEUE_XON[p]        RW      0x00000020  [13:0] level of profile p
0x030      CAL_INDEX           RW      0           [7:0] slot index of the staged entry
0x031+w    CAL_DATA[w]         RW      0           [31:0] bits 32w+31 to 32w of the staged
                                                   entry, w = 0 to 5
0x037      CAL_COMMIT          WO      .           any write stores the staged entry
0x038      CAL_SWAP            RW      0           write [0] = 1 to request that copy [1]
                                                   become active; a request for the active
                                                   or the pending copy, and a write with
                                                   [0] = 0, change nothing; reads
                                                   [0] swap_pending, [1] active_copy
0x040      CONFLICT_COUNT      RW      0           dropped calendar reservations
0x041      DROP_COUNT          RW      0           arrivals dropped at a full queue
0x042      GRANT_COUNT         RW      0           grants sent
0x043      MIX_COUNT           RW      0           arrivals that found their queue nonempty
                                                   with another profile (4.1)
=========  ==================  ======  ==========  ============================================

``CAL_DATA`` and ``CAL_INDEX`` keep their values after a commit, so one
staged entry may be committed at several indices. A commit stores the
staging registers as they are when the core carries it out. The master
therefore sends ``CAL_COMMIT`` only after every staging frame of the entry
(``CAL_INDEX`` and ``CAL_DATA[0]`` to ``CAL_DATA[5]``) has come back taken
(``not_taken`` 0) and without error, and it sends a frame that comes back
with ``not_taken`` set again before the commit. A core reset clears the
staging registers, so an entry staged across one is staged again.

``CONFLICT_COUNT`` counts dropped reservations whether or not matching is enabled.

A calendar entry is 192 bits. Bits ``6j + 5`` to ``6j`` hold output
``j``'s reservation, ``{valid, input[4:0]}``. A commit writes the staged
entry into the standby copy at ``CAL_INDEX``, and a swap makes the
standby copy active from the next slot with index 0. A swap request
written in slots 0 to 254 takes effect at the next slot 0. ``swap_pending``
reads 1 from the request until the swap. Because a request names the
copy, a swap frame sent again after a cut frame changes nothing. The
master sends ``CAL_SWAP`` only after every commit of the new copy has come
back taken, and commits only while no swap is pending, so a commit sent
again stores the same entry in the same copy. Both copies hold zero after
initialization, so no slot is reserved until a committed copy is
swapped in.

6 Collisions and order
======================

Where two requests meet on one address or resource, the outcome is
given below, or it is stated that the order is free.

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
an arrival and a grant on one queue in one     both apply; the grant takes the head that stood
slot, the queue holding less than 16383        before the arrival (3.2), and occupancy is
cells                                          unchanged; the threshold checks may see
                                               the two in either order, so whether an
                                               XOFF and XON pair is sent is free
an arrival and a grant on one full queue       the arrival is dropped and counted in
(16383 cells) in one slot                      ``DROP_COUNT``, whatever the bank's other reads;
                                               the grant applies: it takes the old head, the
                                               occupancy becomes 16382 and the XON check is
                                               made; no XOFF follows from the arrival
                                               (release 1.3; release 1.2 kept the arrival
                                               when its bank merged the two reads)
an arrival of another profile and the grant    whether the arrival finds the queue empty is
of the queue's last cell in one slot           free, so the queue's new profile and whether
                                               ``MIX_COUNT`` rises are free; such an arrival
                                               breaks the rule of 4.1
one input reserved for two outputs             the lower-numbered output keeps it (3.3)
two grants on one input or output              never: a matching is one-to-one
two ring accesses to one register, spaced      done in arrival order; the later read returns
10 ring cycles or more                         the earlier write's value
two ring accesses to one node closer than      the later one comes back with ``not_taken``
10 ring cycles                                 and is not done while the earlier one is
                                               open (always within 4 cycles); from 5 to 9
                                               cycles either outcome may occur
a commit sent before a staging frame of its    the commit stores the staging registers as
entry came back taken                          they stand when it is carried out (5.2)
a ring reset while a frame passes              the frame may be cut and is lost; no later
                                               node starts an access from its header (5.1)
a commit while the swap takes effect           a commit that completes before edge 9 of slot
                                               255 writes the copy that becomes active; later
                                               ones write the new standby copy
a swap request written in slot 255             takes effect at this wrap or the next; the
                                               choice is free, and ``swap_pending`` shows it
one swap frame delivered twice, as when it is  acts as once, because the request names the
sent again after a cut                         copy (5.2)
a core reset during an open access             the access ends in error unless the core had
                                               withdrawn its acknowledge before the reset
                                               (5.1), in whatever order the ring side sees
                                               the reset and the acknowledge
a register write and the same register's       the write wins and the counter restarts from 0
counter event in one cycle
XOFF and XON messages of different queues      order free; each queue's messages in order
of one input
=============================================  ==================================================

7 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asynchronous. Each is synchronized
in its own domain, and both its assertion and its release take effect on
a clock edge. Edges of a domain are counted here from the first rising
edge of its clock that samples the reset input at its new level (edge 1).
Cycle n is the cycle that edge n starts.

==================  ==========================================================
Reset input         Effect
==================  ==========================================================
falls               the domain runs on at edges 1 and 2, and every register
                    takes its reset value at edge 3
rises               the domain stays in reset up to edge 4, and edge 5 is the
                    first edge of normal operation
==================  ==========================================================

The clock must run while a reset input is low, and the input must stay
low for at least one full cycle of its clock.

7.1 Core reset alone
--------------------

All core state returns to its reset value at edge 3, registers included.
A grant, notice or XOFF message already loaded may still appear in the
cycles that start at edges 1 and 2, and an arrival sampled at either edge
is lost. From edge 3, grant, egress and XOFF messages stop and the global
XOFF bit is 1. After release the block writes zero to every queue entry
and both calendar copies in 256 cycles, from edge 5. Arrivals are not
accepted during reset and initialization, an arrival in the first cycle
after release included. In cycle 260 after the release, every XOFF link
carries one message with ``clear`` 1 and ``global`` 0
(``xoff_data[8*i +: 8]`` = 0x80), and the global bit follows the total
occupancy from then on. ``slot_sync`` first rises in cycle 261, in
slot 0.

On the clear message an ingress treats every one of its queues as empty
and XON, and drops or announces again the cells it holds. The first
arrival to a queue after that sets its head sequence number.

The ring side keeps its state. It sees the core in reset from edge 3
until initialization ends, ends an open access in error unless the core
had already withdrawn its acknowledge (5.1), and marks new accesses
``not_taken``. An access is not repeated
after the core returns: the core takes a request only after it has seen
the request withdrawn once since its reset.

7.2 Ring reset alone
--------------------

The core is unaffected and traffic continues. A register access that the
core has already seen is carried out, and its response is lost. The ring
output still carries the words that leave at edges 1 and 2 and is 0 from
edge 3 until release, so a ring reset may cut a frame at any word. The
cut frame is lost, and no later node starts an access from it, because
a header is acted on only when its data word follows directly (5.1). The
node's own logic runs on at edges 1 and 2, so a frame whose data word is
sampled by edge 2 still starts its access here, and the core carries it
out. Words sampled after edge 2 are dropped. After release the node drops
words until one with ``ring_in_sof`` high arrives at edge 5 or later, and
from that header on it forwards every word.

The node does not know the core's state until its synchronizers have
refilled, so a write or read header to this node sampled at edges 1 to 5
after ``ring_rst_n`` rises is either dropped or passed on with
``not_taken`` set. From edge 6 on,
accesses are taken as usual.

8 Scan
======

``scan_en`` is 0 in functional mode. With it high, the eight chains shift
on both clocks at 100 MHz: seven chains of ``core_clk`` registers and
one of ``ring_clk`` registers, from ``scan_in[c]`` to ``scan_out[c]``.
The reset synchronizers are not on any chain. In the RTL the scan outputs
are 0.
