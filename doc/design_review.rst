==============================
Inkberry-ARB Design Review
==============================

1 Scope
=======

The plan was reviewed from the requirements and the plan alone, in three
independent passes: ordinary operation, limits and mode changes, and the
budgets. Each finding below was shown with a failing case and checked
against the kit's LEF and Liberty, and the plan was changed as stated.

2 Findings
==========

The table lists every finding with the test or run that covers it. Bench
runs are named by their ``+test`` argument.

=====  ==========================================  ========  ==========================================  ===========================================
ID     Failing case                                Severity  Fix                                         Test or run
=====  ==========================================  ========  ==========================================  ===========================================
R1     four inputs of one bank first accepted in   serious   reads issue from the registered result;     bench ``budget``; edge-10 check at the ports
       iteration 5 leave at edge 11, beyond the              per-bank read budget B(k) in the matcher,   in every run; ``model/check_model.py`` at 4,
       slot                                                  a stated departure from plain iSLIP         5 and 6 iterations
R2     iteration loop about 1.20 ns at LVT         serious   registered priority masks, crosspoint       runs r03, r04: placed timing at SS, OCV,
       against 1.09 ns usable                                array, SLVT first on arbiter stages         worst iteration path, SLVT share    
R3     one feed row every 54 um leaves 51.5 um of  serious   supply at both strap ends and every 54 um   superseded by S1; grid track-share report
       M7 unfed over banks 3 and 7: 4.7% drop                from the south end, required of the chip
R4     second of two back-to-back ring writes      serious   one access at a time; a frame that meets    bench ``ring``
       overwrites the first or is lost                       an open access passes with not_taken set
R5     data word after a ring reset taken as a     serious   start-of-frame marks; words dropped until    bench ``ring_reset``
       header; downstream nodes out of step                  a header; forwarding starts at a frame
R6     queue in XOFF at core reset stalls for      serious   clear message on every XOFF link when       bench ``core_reset``
       good at its ingress                                   initialization ends; ingress rule in the
                                                             integration notes
R7     one-cell queue receives a cell and is       moderate  arrival sets more-than-one from nonempty;   bench ``matrix``; grants against the model
       granted in one slot; remaining cell waits             exact write within two edges of the read    slot by slot in every traffic run
R8     32-bit calendar writes into 64-bit words    moderate  whole 192-bit entry staged, three macros    bench ``calendar``
       without a write mask                                  written together on commit
R9     ack pulse shorter than a ring period at     moderate  synchronized core-busy level ends the       bench ``core_reset`` and ``ring_reset``
       core reset; write replayed after release              access with error; core takes a request
                                                             only after seeing it low once
R10    swap to an unwritten copy reserves input    moderate  initialization writes zero to every         bench ``calendar``; gate-level runs of
       31 for every output                                   calendar and queue word                     sign-off ``gatesim`` from random fills
R11    gated port registers skew 40 to 120 ps      moderate  port registers never gated                  sign-off ``clocks`` on the routed design:
       against a 58.8 ps window                                                                          runs r06 and r07, within 16.7 ps at SS
R12    ceiling of 94,000 cells against a planned   moderate  estimates corrected to 55,000; planned      run r01: first synthesis count per unit
       47,000                                                size corrected from the first synthesis
=====  ==========================================  ========  ==========================================  ===========================================

3 Second review
===============

A second reading of the plan against the requirements found six more
cases. Each held for the plan as it then stood. The table gives the case,
the change and the test or run that shows it.

=====  ==========================================  ========  ==========================================  ===========================================
ID     Failing case                                Severity  Fix                                         Test or run
=====  ==========================================  ========  ==========================================  ===========================================
S1     M7 is the top layer, so no supply can land  serious   sign-off sources only at the two ends of    sign-off ``ir`` with strap-end sources (not
       on a strap inside the outline; the feed               every M7 strap; R3's feed points inside     run yet); estimated over the limit, open
       every 54 um of R3 does not exist                      the outline withdrawn
S2     a reset input falling just before an edge   serious   two plain flops after each reset            bench ``reset_edges``; sign-off ``crossings``
       clears part of a register set (ring                   synchronizer; reset asserts and releases    and ``slack`` time the distributed reset
       request address, grant data) and not the              on one edge for the whole domain            as a synchronous path
       rest
S3     a read at edge 9 puts its grant in cycle 0  moderate  grants and notices of one matching          bench ``late_grant``
       of the next slot, beside the next                     specified in cycles 4 to 9 and cycle 0 of
       ``slot_sync``                                         the next slot
S4     TDM and packet cells of one pair share a    moderate  one kind and class per pair until its       bench ``mixed_profile``
       queue, so a reservation can grant a packet            queue is empty; profile set by the arrival
       cell, and the queue's profile depends on              that finds it empty; ``MIX_COUNT`` counts
       arrival order                                         arrivals of another profile
S5     a staging word refused at the node leaves   moderate  the master resends a refused staging frame  bench ``ring`` (refused middle word, resent
       a stale word in the committed entry                   before it sends the commit                  before the commit)
S6     a ring reset between a header and its data  moderate  the promise of a stop at a frame boundary   bench ``ring_reset`` (reset between header
       word cuts the frame                                   withdrawn; a start-of-frame word always     and data, header followed by a header)
                                                             begins a new frame
=====  ==========================================  ========  ==========================================  ===========================================

4 Clock gate review
===================

Kit clock gates behind the ``clock_gate`` wrapper are planned to lower the
static IR drop. They gate each queue macro's read and write clocks, each
calendar macro's clock, the priority masks, the calendar entry and staging
registers and idle bank pipelines, with ``scan_en`` as the test enable.
Each enable is taken in the cycle before its edge and includes the
synchronized reset, and port, request and synchronizer registers are never
gated. The cases below were found in the RTL, the macro models, the kit's
Liberty, the flow scripts and the sign-off timing of run r07 before the
gating RTL is written, and each holds for the plan as it stands.

The table gives each case with the change it needs and the test or run
that shows it.

=====  ==========================================  ========  ==========================================  ===========================================
ID     Failing case                                Severity  Fix                                         Test or run
=====  ==========================================  ========  ==========================================  ===========================================
G1     the priority mask loads in every cycle and  serious   the mask gate opens in slot phase 3, one    bench ``random`` against the model slot by
       has no load of its own, so a gate opened              edge after the pointer moves, or the mask   slot with gates in; a directed case of
       by the pointer's advance loads it at the              loads k >= winner + 1 with the advance;     inputs 3 and 5 on output 7 in consecutive
       edge where the pointer moves and keeps the            either way it resets to all ones            slots, grants alternating
       old pointer; output 7 grants input 3 with
       pointer 0, the pointer moves to 4, and in
       the next slot input 3 again wins over
       input 5
G2     a one-cycle strobe falls only on an edge:   serious   strobes are never gated, like valid bits    bench ``late_grant`` and ``random`` with
       behind a gate opened by ``issue_valid``,              (grant and output selects, queue events,    gates in: one grant and one notice per
       the last grant read of a bank leaves                  occupancy steps, drop, mix, conflict        final pair, total occupancy back to 0 when
       ``grant_input_select`` set, and                       count); a gated stage opens on its input    traffic drains
       ``gnt_valid`` repeats the grant in every              valid or its own valid
       cycle until the bank issues again;
       ``occupancy_increment`` sticks the same
       way and the total occupancy runs up to
       global XOFF
G3     gated launch on thin setup paths at SS in   serious   priority masks and the bank update stage    placed and clock-tree timing at SS with
       r07: priority mask to ``output_open``                 stay ungated, because the planned saving    gates in: worst path from a priority mask
       +17.9 ps (34 endpoints under 60 ps), bank             (about 7 mW in the queue macros and 13 mW   and from the update stage against r07
       update stage to egress port registers                 in the calendar) is SRAM clock power
       +25.8 ps (75 under 60 ps); a gate delays              alone; a gate kept on a loop register sits
       the launch clock, and where the tree takes            at the leaf level, one gate per leaf
       that out above it, launch and capture part            cluster
       higher, so the 5% derates act on more
       unshared latency (about 15 ps for 150 ps
       of a 300 ps tree)
G4     synthesis keeps the wrapper's gate as a     serious   the clock-tree stage sizes each gate in     sign-off ``clocks`` (clock-pin slew at TT)
       black box and every stage bars ``ICG*``,              front of an SRAM up to ``ICGx5`` at the     and ``electrical`` with gates in; slew of
       so the gate keeps the drive the wrapper               macro's clock pin, fed like the SRAM        every gated net in the clock-tree stage
       names; ``ICGx1_ASAP7_75t_R`` on one 25 fF             buffers; the register gates drive trees     report
       SRAM clock pin has a rise time of about               that the tree builder makes
       200 ps at TT against the 60 ps clock-pin
       limit, and adds about 170 ps at SS, where
       the calendar read into ``reserved_output``
       had +51.5 ps in r07
G5     ``flow/cts.tcl`` takes SRAM clock pins off  moderate  the script finds each SRAM clock pin        clock-tree stage log listing 22 gated SRAM
       nets named ``core_clk`` and ``ring_clk``;             through its gate, places the gate at the    pins; macro clock latency against its
       behind gates the 22 pins sit on gate                  macro and feeds it one level above the      bank's registers; sign-off ``slack`` at SS
       outputs, the script finds none and goes               nearest leaf, as it feeds the buffer now,   and FF
       on, and the macros are clocked wherever               and stops unless it finds 22 pins
       the tree builder puts the gates; r07 has
       228 macro input pins within 20 ps of hold
       at FF (calendar ``wd_in`` +3.4 ps)
=====  ==========================================  ========  ==========================================  ===========================================

5 Closure plan review
=====================

The closure plan for the static IR drop and the tie nets was reviewed
before any of it was built. Each finding changed the plan as stated, and
the table gives the test or run that covers it.

=====  ==========================================  ========  ==========================================  ===========================================
ID     Failing case                                Severity  Fix                                         Test or run
=====  ==========================================  ========  ==========================================  ===========================================
C1     the closed-form drop model assumes an even  serious   factors stated at the worst point; extra    run r08: the flow's grid analysis of each
       load, while the eight VOQ macros draw                 vertical metal over the VOQ columns first;  attempt alone at placement; run r10:
       about half of the current in two narrow               the feed spacing that would meet the        sign-off ``ir`` on the routed design; feed
       columns, so turning the outline and                   limit comes from the flow's grid analysis   spacing in the integration notes
       gating give less than it predicts
C2     two 0.544 um M7 straps a net at each chip   serious   two 0.416 um straps a net, M5 widened to    grid stage track report
       position take 26.7% of M7 tracks by the               0.504 um, one track-share definition for    (``scripts/track_share.py``) after the
       flow's count, over 25%                                the grid stage and ``check_layout.py``      grid stage; ``check_layout.py`` on the
                                                                                                         routed design
C3     an enable registered once more moves the    serious   each enable is the logic that drives the    bench ``budget`` and ``calendar`` with
       last VOQ read past edge 10, and at the                macro's enable pin or the register's load;  gates in; clock-gating checks at SS in
       calendar wrap clocks the old copy                     calendar enables from the next-state copy   sign-off timing (run r10)
                                                             select
C4     request registers load at edges 0 and 1     moderate  request registers never gated               bench ``calendar``, ``matrix`` and
       and clear rows at edges 2 to 6, so a gate                                                         ``random`` against the model slot by slot
       open only at edge 0 drops the calendar                                                            with gates in
       merge
C5     with no slot running during reset, gated    moderate  every enable takes the synchronized reset;  four-state reset simulation
       flops get no edge and miss the                        valid bits never gated                      (``scripts/xcheck.sh``) and bench
       synchronous reset                                                                                 ``core_reset`` and ``ring_reset`` with
                                                                                                         gates in
=====  ==========================================  ========  ==========================================  ===========================================

6 Sign-off findings
===================

Sign-off's mutation check found one gap in the testbench. The table gives
it with its fix and the run that shows the fix.

=====  ==========================================  ========  ==========================================  ===========================================
ID     Failing case                                Severity  Fix                                         Test or run
=====  ==========================================  ========  ==========================================  ===========================================
T1     an SRAM clock gate held open (its reset     moderate  the macro models count every port clock     sign-off ``mutants`` alone (run r15's
       term stuck at 1 or inverted, or its test              edge with the port's enable low             record, section 2): survivors 11, 12 and
       enable stuck at 1) clocks the macro in                (``clock_check_pkg``), and the testbench    13 of the draw caught by run
       idle cycles, which section 2.1 of the                 fails on any such edge outside the core     ``ring_reset``, 28 of 30 caught; every
       specification rules out, but it changes               reset window, read a quarter period after   bench run and the gate-level runs pass
       no value at any port, so no bench run saw             each core edge
       it and three mutants survived
=====  ==========================================  ========  ==========================================  ===========================================

7 Functional ECO 1
==================

Release 1.3 settles the outcome of an arrival and a grant of one full
queue in one slot (specification section 5.2). The change was reviewed
against the specification before the patch was written, by a reading that
had no part in it and by a bank-level probe (``eco/bank_probe.sv``, run by
``make eco_probe``). The probe drives 808,704 cases: grants final at no
edge or at edges 2, 3, 4 and 6, an arrival to the granted queue, to
another full queue or none, for each of the four inputs of a bank, at
16,383 and 16,382 cells, in XOFF or not, with XON levels of 16,381 to
16,383 and 0. It reports no error on the patched RTL and 831,840 on the
frozen RTL, every one a merged arrival kept at a full queue. The table
gives each finding with the test that covers it.

=====  ==========================================  ========  ==========================================  ===========================================
ID     Failing case                                Severity  Fix                                         Test or run
=====  ==========================================  ========  ==========================================  ===========================================
E1     bench ``full_queue`` never meets a full     serious   new run ``full_collision``: queues of       bench ``full_collision``, recorded failing
       queue with an arrival and a grant in one              several banks filled to 16,383, then        on the frozen RTL and passing on the
       slot, so it passes on the frozen RTL and              arrivals read before and merged with their  patched RTL and both ECO netlists
       would let a mutant back to the old test               grants, checked against the bench's model
       survive
E2     the orders that can occur were not         moderate  stated in specification section 5.2: an     probe: no arrival read after its own
       stated: an arrival is first read at edge              arrival is read at edge 2 at the earliest   slot's grant, none merged at input 0;
       2 and grants from edge 3, so it is never              and merges with a later grant of its        bench ``full_collision`` covers both orders
       read after its own slot's grant, and                  queue; input 0 of a bank is always read     that occur
       input 0 of a bank is never merged                     first
E3     a dropped arrival read before the grant     moderate  none needed: the grant reads 16,383        probe at gaps of 1 to 5 edges (update,
       writes an entry that is still in flight               through each forwarding path and writes    write and written-entry forwarding, and
       when the grant reads it                               16,382                                      the macro); bench ``full_collision``
E4     a merged drop now lowers the total         moderate  as specified (interface section 6): one     bench ``full_collision``:
       occupancy by one, where release 1.2                   decrement, and the global bit follows its   ``TOTAL_OCCUPANCY`` against the model
       changed it by none                                    hysteresis
E5     the reference model and its checker        moderate  the model judges an arrival full before     ``model/check_model.py``, full-queue run;
       applied the grant first, so they kept the             its slot's grant, and the checker's         fails with the old rule (run r16's record)
       arrival                                               shadow counts drops
E6     a dropped arrival of another profile       minor     none needed: ``MIX_COUNT`` is unchanged by  read from the RTL only; the probe used the
       still counts in ``MIX_COUNT``                         the patch                                   queue's own profile
=====  ==========================================  ========  ==========================================  ===========================================

8 Ring access
=============

Two faults of the ring access path were found after release 1.3, each
with a failing input. A ``CAL_SWAP`` frame that a ring reset cuts after
the node has taken it, or that a later node's reset cuts, is sent again
and swapped the calendar twice. A core reset during a read could end it
without error and with data 0, depending on which of the two ring-side
synchronizers, of the acknowledge and of the core busy level, showed its
change first. Release 1.4 mends both in the RTL (specification section
9) and is a new run of the whole flow. The table gives each finding with
the test that covers it.

=====  ==========================================  ========  ==========================================  ===========================================
ID     Failing case                                Severity  Fix                                         Test or run
=====  ==========================================  ========  ==========================================  ===========================================
A1     ring reset at this node cuts a             serious   ``CAL_SWAP`` names the copy to make         bench ``swap_ring_reset`` (in the run
       ``CAL_SWAP`` frame after edge 2 has taken             active; a request for the active or         ``ring_reset``), recorded failing on
       it; the frame sent again after the wrap               pending copy changes nothing                release 1.3's RTL and passing on 1.4's
       swaps back
A2     the same frame taken here and cut at a     serious   as A1                                       bench ``swap_twice`` (in the run
       later node, sent again after the wrap                                                             ``core_reset``), as A1
A3     core reset during a read: the fetch        serious   the register file changes read data only    ``make ring_order``: 133 reset offsets
       reports error 0 and data 0 when the busy              when it takes an access and the error       from 0 to 40 ns, each with no path late,
       level's synchronizer shows the reset a                flag only in an edge of the acknowledge;    the busy level's late and the
       ring cycle after the acknowledge's                    the node reads both once the acknowledge    acknowledge's late; 0 wrong on 1.4's RTL,
                                                             has fallen                                  45 wrong on 1.3's (record of run r20)
A4     other writes delivered twice               minor     none needed: plain registers take the       interface sections 5.2 and 6; a commit
                                                             same value again, a counter clear clears    sent again stores the same entry under
                                                             again (stated), and a commit sent again     the master's order rule
                                                             stores the same entry in the same copy
A5     other decisions on two synchronized        minor     none needed: a new access is refused        bench ``core_reset`` and ``ring_reset``
       levels: the start of an access reads the              while the busy level is seen and ends in
       busy and acknowledge levels                           error when it is seen later, both stated
                                                             outcomes
=====  ==========================================  ========  ==========================================  ===========================================

The register file's acknowledge data and error flag now have no reset,
so they are unknown after power-up until the first access loads them.
No output reads them before that, and the four-state reset check sees
no unknown control output.

9 Open
======

All findings above are now judged on routed designs (runs r14, r15 and r20).
Only the sign-off ``ir`` check of R3, S1 and C1 fails. With supply at the
strap ends alone the static drop is about three times its limit, so the
integration notes state the feed spacing that the chip plan must give.

The findings of sections 7 and 8 are covered in the RTL and the bench
and judged on release 1.4's routed design (run r20): ``bench`` and
``gatesim`` with the runs ``full_collision``, ``swap_twice`` and
``swap_ring_reset`` on both netlists, ``equiv`` against the RTL and
``crossings`` pass, and ``make ring_order`` passes on the RTL.

