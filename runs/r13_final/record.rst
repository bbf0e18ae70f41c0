==================================================
Run r13: rebuilt closure run with scaled wire RC
==================================================

1 Run
=====

Run r13 rebuilds the gated RTL frozen at commit 547154c from a clean
``build/`` with the flow of commit dc57c1c, on eight threads for every
stage but detailed routing and the routed ECO, which run on fourteen.
It changes three things against run r12, each from a measured cause:

==================  ============================================  ==============================================
Stage               Change                                        Cause
==================  ============================================  ==============================================
``cts``             no setup repair after the tree                r11's repair to a 30 ps margin on placement
                                                                  estimates took 2 hours 20 minutes
``grepair``         wire capacitance x1.4 on M2 to M7, then       r12's extraction gave 37 to 46% more wire
                    design repair and setup repair to a 10 ps     capacitance on the worst path's nets than the
                    margin, changed nets on placement estimates   global-route estimate (section 3)
``eco``             repair on extracted parasitics with an        r12's threshold swaps left -88.0 ps and 703
                    incremental re-route, then threshold swaps    slew pins
==================  ============================================  ==============================================

2 Mutant survivors against the unmutated outputs
================================================

Sign-off's mutants check of the gated RTL, run alone under its own
output folder on this commit's testbench, gave the same draw as before:

::

    OPEN  mutants      1 of 2 items passed, 789 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are 1, 7, 11, 12 and 13, and 94 of the control draw (19 of
20 caught). No mutant was proved equivalent or set aside; the help of
the check states that this analysis may not finish on a large design.
The testbench now prints an output hash before its verdict, folded from
every output port at each clock edge after reset, and
``scripts/mutant_hash.py`` (``make mutant_hash``) runs each survivor's
twelve bench runs from the check's mutant build and compares the hashes
with those of the unmutated design (mutant number 150):

::

    mutant     run                              hash              result
    150 (none) +test=workload                   3c66beee902ed4d8  reference
    1          +test=workload                   3c66beee902ed4d8  equal
    ...
    6 mutants judged over 12 runs, unmutated number 150
    MUTANT HASH PASS

Every one of the 72 survivor runs gave the unmutated hash. Judged as if
they had survived (``--also 0 --also 2``), two caught mutants differ,
one of them in a run whose bench passed:

::

    0*         +test=ring                       28dc3478dd97cdd4  differs
    2*         +test=random                     9e167d0415d798f0  differs, BENCH FAIL: 1104 errors
    MUTANT HASH FAIL: 6 of 108 runs failed or differ

So no run of the bench shows the six survivors at a port. This is no
proof of equivalence. The ``inkberry_arb:mutants`` row now gives its
reason as the tool's, since the clock-gate survivors are the kind that
the check replaces when its analysis finishes.
