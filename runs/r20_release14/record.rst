=====================================================
Run r20: release 1.4, the whole flow on the new RTL
=====================================================

1 Run
=====

Two faults of the ring access path needed RTL changes on a design that
had been laid out. A ``CAL_SWAP`` frame delivered twice, as happens when
a ring reset cuts it after the node has taken it and the master sends it
again, swapped the calendar twice. A core reset during a read could end
it with error 0 and data 0, depending on which of the ring node's two
synchronizers, of the acknowledge and of the core busy level, showed
its change first. The RTL now names the copy in a swap request, and the
register file changes its read data only when it takes an access and
its error flag only in an edge of the acknowledge, which the ring node
reads after it has seen the acknowledge fall (specification section 9,
design review section 8).

The change went into the layout as a new run of the whole flow, not as
a second ECO: functional ECO 1's patch was merged into ``rtl/`` and
``tb/`` (commit 4594c3b), the ring access changes followed (commit
dd2c22d), and ``make final`` built release 1.4 from an empty ``build/``
on the machine of run r19 (15 cores, 48 GiB). The flow scripts are those
of release 1.2 (commit 0cac9ca), unchanged, and thread counts are the
Makefile's.

The run started at 22:38 with the RTL of commit dd2c22d and the
constraints' new comments already in the tree. The bench's run list in
``design.json`` changed after synthesis (commit 1bfb4cd), which is an
input of the synthesis stamp, so ``make signoff`` synthesized again. The
new netlist gave the same floorplan stamp, byte for byte the same stage
input, and no later stage ran again.

2 Stages
========

Slack is the flow's own at SS, hold at FF, in ps.

==================================  ========================  ========================
Stage                               r15 (release 1.2)         r20 (release 1.4)
==================================  ========================  ========================
synthesis, cells                    93,351                    93,231
placement, setup                    -78.1                     -29.8
clock tree, setup / hold            -65.5 / +10.4             -70.4 / +11.5
global routing, wire                1,183,147 um, -75.3       1,171,148 um, -89.1
repair stage (capacitance x1.4)     -77.0                     -125.9, 10,558 SLVT
detailed routing, extracted         -81.6, 0 violations       -79.4, 0 violations
first routed ECO, re-extracted      -22.9                     -16.4
split                               34 buffers, +9.1          0 buffers, -16.4
register swaps                      2 registers, +14.0        55 registers, +8.8
==================================  ========================  ========================

Global routing cleared its overflow after 28 extra iterations. The repair
stage read 49 ps worse than run r15's on the scaled capacitance, but the
extraction after detailed routing (7 optimization iterations and a
stubborn-tiles pass, 50,666 violations to 0, 44 minutes) was within
2.2 ps of r15's. The first routed ECO routed 519 nets again.

The split stage tried 25 nets and kept no buffer. Its log shows the
worst slack at another endpoint falling from -16.4 to -31.3 ps during
the trials although each trial was undone; this was not traced.

The first build of this database failed sign-off's ``lvs`` with 24 nets
open, each a split candidate whose trial buffers had been removed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 368 s
           fail opens: 24 of 106706 nets open: _069728_ (_141082_/C on M1 at 97.227 23.337 um does not reach _140425_/A), net4453 (place4449/A on M1 at 137.447 4.518 um does not reach place4440/A), ...

Removing the buffers gave each net its pins back but not its wires, and
the stage routes again only nets whose pins changed, so it routed none
of them. That sign-off was stopped there. The stage now routes every
candidate net again (commit fc865c2): 25 nets, with no violation left by
the detailed router and the same slack. In run r15 the stage kept 34
buffers and routed their nets, so the fault did not show.

The register swaps then stopped at their fourth pass, which still
swapped two registers, with setup at -0.3 ps. The worst path's
launching register (``u_matcher.request[15]_reg``) was still LVT, since
it came within the margin only after the earlier passes. With up to
twelve passes, 55 registers of the matcher went to SLVT (one trial undone
for setup) and the flow's setup at SS reads +8.8 ps, with hold at
+0.6 ps at FF. Both margins are thinner than release 1.2's.

The first pass of the flow took 3 hours 5 minutes, with CI run beside
its ECO stage: synthesis 7, floorplan and grid 2, placement 28, clock
tree 12, global routing 22, repair 20, detailed routing 47, first routed
ECO 37, split 7, register swaps, final database and GDS 3. The split
stage again took 24 minutes, and the register swaps and final stage 9. SHA-256 of ``6_final.v``:
``d38524b8d6af1803922e...``, of ``6_final.def``:
``ed959571d1846b334316...`` (first 20 digits).

3 Tests of the change
=====================

The bench (sign-off ``bench``, 16 items, runs 38.7 s in all) passes on
the new RTL. On the RTL of commit 4594c3b (release 1.3's), with a
temporary configuration naming those sources, the new tests fail:

.. code-block:: text

   swap_twice:      ERROR CAL_SWAP after the same swap request came again: register 038 reads 00000003, expected 00000002
   swap_ring_reset: ERROR fetch: read data 00000003, expected 00000002

``make ring_order`` sweeps a core reset across a read at 133 offsets,
each with no crossing path late, with the busy level's 0.6 ns late and
with the acknowledge's 0.6 ns late:

.. code-block:: text

   new RTL:  399 cases: 6 not taken, 336 open, 57 done at the reset; 17 open with the synchronizers a ring cycle apart; 0 wrong
   4594c3b:  45 wrong, 9 of them error 0 with data the register never held

The other 36 on the old RTL are reads that the core had finished before
the reset, which the old node reported as errors. The test loads each
synchronizer's first stage by hand, since forcing its input was late by
a ring cycle in Verilator and locked the level at X in Icarus.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` at commit fc865c2 (``signoff
run signoff/inkberry_arb.toml -j 12 --record`` and the project's
checks), 44 minutes for sign-off, with ``make handoff`` beside it:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 375 s
   PASS  slack        42 of 42 items passed, 708 s
   OPEN  ir           0 of 2 items passed, 1066 s
           fail drop/VDD: 10.027 % (at most 3), 70.2 mV at bank[1].u_voq_bank.u_voq_ram.u_macro (20.38, 60.144)
           fail drop/VSS: 10.779 % (at most 3), 75.5 mV at bank[2].u_voq_bank.u_voq_ram.u_macro (20.38, 96.48)
   SIGNOFF OPEN inkberry_arb (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=14271 wire_length_um=9.7107e+05 power_mw=113.29 period_ns=1.176 setup_slack_ns=0.008774 hold_slack_ns=0.000628 ...

Every check but ``ir`` passes, including ``lvs`` now that the split
stage's nets are routed, ``bench`` and ``gatesim`` with the new runs on
both netlists, ``equiv``, ``crossings`` with the new waiver reason,
``mutants`` (28 of 30, 19 of 20; survivors 1, 7 and 94 as before) and
``coverage`` (99.68% of lines, 99.58% of branches). Setup at SS is
+8.8 ps in func and +136.8 ps in shift mode, hold +0.6 ps at FF, the
worst slew 0.2901 ns at SS, and ``core_clk``'s port registers lie within
30.6 ps of their mean at SS (limit 58.8 ps). These timing and power
figures rest on the SRAMs' typical-only views and are estimates. The
project's checks passed: ``XCHECK PASS``, ``SCAN PASS`` (8 chains),
utilization 60.52%, SLVT 10.07% (10,673 of 105,997 cells), grid tracks
11.25% on M6 and 21.79% on M7, no shape on M8, M9 or their  vias, and ``CLOCK PASS``
(``core_clk`` port registers within 25.2 ps of their mean at SS, mean
insertion delay 313.6 ps with 61.3 ps of skew; ``ring_clk`` 104.7 ps
with 5.3 ps).
``make handoff`` built the views and ``scripts/check_views.py`` found
that all views agree.

5 Before and after
==================

==========================  ==================  ==================  ==================
Sign-off figure             1.2 (r15)           1.3 (r19, ECO 1)    1.4 (r20)
==========================  ==================  ==================  ==================
setup slack, SS             +14.0 ps            +5.9 ps             +8.8 ps
hold slack, FF              +10.3 ps            +9.6 ps             +0.6 ps
worst slew, SS              0.3088 ns           0.3102 ns           0.2901 ns
power, TT, ``workload``     113.53 mW           114.14 mW           113.29 mW
cell area without macros    14,280 um2          14,869 um2          14,271 um2
wire length                 980,474 um          1,070,480 um        971,070 um
static drop VDD / VSS       10.04% / 10.77%     10.08% / 10.84%     10.03% / 10.78%
==========================  ==================  ==================  ==================

6 Not run or not checked
========================

* The release run (``--release``) of release 1.4 was not made, for lack
  of time in the session; the whole sign-off's only open row, ``ir``,
  fails those bars as it did for releases 1.2 and 1.3.
* The first sign-off of this database was stopped after its ``lvs``
  failure; its other results were not used.
* The split stage's slack movement during undone trials (section 2) was
  not traced.
* Hold at FF (+0.6 ps) and setup at SS (+8.8 ps) are within a few ps of
  their limits, and rest on typical-only SRAM views.
* The run did not compare itself with a rebuild, so whether its routing
  repeats is not known.
