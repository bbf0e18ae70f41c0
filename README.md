# Inkberry-ARB

Inkberry-ARB is the cell-slot arbiter of a 32-port packet-optical switch.
Every 10-cycle fabric slot it grants up to 32 input-output pairs from 1024
virtual output queues held in eight SRAM banks, honouring calendar (TDM)
reservations first and filling the slot by five iterations of round-robin
matching. It returns grants with sequence numbers, egress notices and XOFF
messages, and is configured over a 32-bit register ring on its own clock.
The block is built for ASAP7 at 850 MHz with routing on M1 to M7 only.

<img src="runs/r14_final/final.png" width="260" alt="routed layout of run r14">

## Targets and results

The figures below come from run r14 (runs/r14_final/record.rst): run
r13's routed database of the gated RTL frozen at commit 547154c (turned
outline, rebuilt from a clean `build/` by the flow of commit a573c13)
taken through a second routed ECO and a register-swap stage by the flow
of commit 510d38b, and judged by one whole `make signoff` at commit
510d38b; the sign-off figures are in runs/signoff.csv. The picture above
is that routed layout. The verdict is SIGNOFF OPEN: every check that
failed is on its row in `signoff/pending`, `ir` (static drop, the
design's miss, after three measured attempts) and `mutants` (a row whose
reason is the tool's); all other checks pass, setup and slew among them.
SIGNOFF OPEN is not signed off. Release 1.1 is commit e5b0783 (tag
`v1.1`), which records run
r14's release run, SIGNOFF FAIL on `ir` and `mutants` alone (the release
bars fail open rows), 27 checks passing: not signed off. Release 1.0
(commit c02175c, tag `v1.0`) recorded run r13's release run.

| Target | Specification | Measured (r14) | Source |
|---|---|---|---|
| Throughput, cycles between matchings | 10 | 10 | sign-off `bench`, run `workload` |
| Throughput, lowest port | 217.6 Gb/s | 217.69 Gb/s | sign-off `bench`, run `workload` |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack >= 0 | +11.7 ps (r13: -28.5 ps); +253.0 ps at TT, +384.0 ps at FF; shift mode +176.4 ps at SS | sign-off `slack` |
| Hold at every corner | slack >= 0 | +8.9 ps at FF, +12.4 ps at TT, +16.4 ps at SS (both modes) | sign-off `slack` |
| Slew | <= 0.32 ns | no pin over; worst 0.2905 ns at SS, 0.2692 ns at TT, 0.2682 ns at FF (r13: 6 pins over at FF) | sign-off `electrical` |
| Capacitance | Liberty limits | no pin over (worst 19.92 of 23.04 fF at FF) | sign-off `electrical` |
| Clock skew at port registers | within 5% of the period of their mean (58.8 ps) | 22.7 ps at SS, 21.2 ps at FF by sign-off; 19.4 ps at SS by `scripts/clock_report.tcl` | sign-off `clocks`, `scripts/clock_report.tcl` |
| Clock insertion delay and skew | reported | `core_clk` insertion 314.4 ps mean at SS (191.2 ps at FF), skew 41.9 ps at SS; `ring_clk` 102.3 ps, skew 4.2 ps; sign-off `clocks` passes 16 of 16 items | sign-off `clocks`, `scripts/clock_report.tcl` |
| Utilization | 55% at floorplan | 60.54% routed | `scripts/check_layout.py` |
| SLVT share of cells | <= 28% | 10.97% (11,668 of 106,354 cells) | `scripts/check_layout.py` |
| Grid track share M6 / M7 | <= 15% / 25% | 11.25% / 21.79% of tracks | `scripts/check_layout.py` |
| Static IR drop per rail | <= 3% | **10.04% on VDD** (70.3 mV at the bank 5 queue macro), **10.77% on VSS** (75.4 mV at the bank 2 queue macro); r07: 32.0% and 33.3% | sign-off `ir` |
| Shapes on M8, M9 and their vias | none | none in the database or the GDS | `scripts/check_layout.py`, `scripts/check_gds.py` |
| DRC, LVS, antenna, routing | clean | routing passes (7 of 7 items), 0 markers left by the router; DRC passes (3 of 3 items), and the deck's run left 68,099 markers in 16 rules that sign-off does not judge (r12: 67,838 in 15; the added rule was not identified); LVS passed by tracing (the kit has no LVS deck); antenna not applicable (the kit has no antenna rules) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Power at TT, `workload` run | reported | 113.5 mW: macros 78.3, sequential 14.1, clock 12.8, combinational 8.3 mW; sign-off's internal (42.7), switching (10.7) and leakage (2.1 mW) figures add up to 55.5 mW, not to the total, which was not looked into | sign-off `power` |
| Coverage, lines and branches | 90% | 99.68% of lines (621 of 623), 99.58% of branches (235 of 236) | sign-off `coverage` |
| Die outline | 1.5:1, goal 36,275 um2 | 232.200 x 156.060 um (36,237.1 um2) | sign-off `goals` |

The design is one flat level, so sign-off's own timing is its flat
timing. The project's own checks (`scripts/`) cover what sign-off does not
measure: scan shift through every chain, four-state reset, utilization,
SLVT share, grid track share, M8/M9 absence, and skew and insertion delay;
`scripts/selftest.sh` shows each failing on a bad input. On r14's final database every project check passed, run by `make signoff` after the sign-off run: four-state reset (`scripts/xcheck.sh`), scan shift through all 8 chains of the routed netlist (`scripts/scan_shift.sh`), layout, GDS layers and the clock report.
The last signed run before the clock gates, r07 (RTL 68d1f30), was
SIGNOFF OPEN on `ir` and `electrical` (tie-net slew) with setup +10.5 ps
and hold +0.5 ps at FF (runs/r06_full/record.rst). Run r12 (flow
31e05a9), the first routed run of the gated RTL, failed on setup
(-87.7 ps) and slew (703 pins at SS); run r13 failed on setup
(-28.5 ps) and slew at FF (6 pins).

## Closure since r07

The RTL was frozen again at commit 547154c, which adds the closure plan's
29 clock gates (SRAM clocks, calendar entry and staging registers). The
outline is turned to 232.200 x 156.060 um (36,237.1 um2, the goal on
`die_area_um2` in the locked limits) and the grid uses paired 0.416 um M7
straps, 0.216 um M5 and 0.416 um M6 straps (M5 was 0.504 um until run
r10, whose global routing it congested). Each of the three measures
against the static IR drop was measured alone with the flow's grid
analysis at placement (run r08, VDD worst drop on r07's power map): the
wider grid 205 to 114 mV, the turned outline 205 to 127 mV, the gated SRAM
clocks 205 to 176 mV, all three 66 mV (9.4%) against 21 mV (3%). With
every macro at exactly 3 mW or 5 mW the figure is still 43 mV, so the
miss is the design's. Feed rows inside the outline at most 38.9 um apart
would meet the limit, which the integration notes give as a requirement
on the chip plan.

Run r10 rebuilt the design from a clean `build/` with this RTL and the
flow of commit 7c24318 (runs/r10_final/record.rst). It passed synthesis
(94,976 cells, 29 clock gates), placement (one tie cell for each of 664
constant pins) and the clock-tree stage (setup +32.2 ps and hold +10.9 ps
on estimated parasitics, 4,824 hold buffers), and was stopped in global
routing, whose overflow about 90 congestion iterations did not clear: the
wider M5 straps and the turned outline took 14 to 15% of the vertical
layers' routing resources.

Run r11 (runs/r11_final/record.rst) read r10's congestion report and
found the horizontal overflow in one 80 x 40 um region of the matcher,
not at the side pin bands, and the vertical overflow under the wide M5
straps. With 0.216 um M5 straps and placement driven by the global
router's congestion (flow of commit ed2a23a), first-pass global routing
of the placed design overflowed 309 horizontal and 8 vertical edges
against 1,909 and 117 on r10's placement with the same grid. The flow's
grid analysis of r11's placement, with the toggle rates of sign-off's
workload run on the gated netlist, gives 63.6 mV (9.1%) on VDD and
68.9 mV (9.8%) on VSS. The placement cost timing (-78.1 ps and -16.3 ns
of total before the tree, against -10.2 ps and -0.13 ns in r10), and the
clock-tree stage's setup repair took about two hours and twenty minutes
(setup +12.0 ps, hold +10.4 ps after the stage, 4,714 hold buffers).
Global routing then cleared its overflow for the first time on the gated
design (three rounds of congestion iterations, 44 minutes), but setup on
the global routes is 348 ps short at SS (total -29.6 ns): the congestion
iterations detoured long nets, one 166 um net by about 160 um of vertical
wire, which takes 375 ps of the worst path.
Detailed routing of r11 was stopped unfinished; with setup 348 ps short
it was not expected to meet timing.

Run r12 (runs/r12_final/record.rst) takes r11's clock-tree database
through a route stage split in three (flow of commit 31e05a9): global
routing with the tenth of the nets with the least slack routed first and
resistance-aware (`groute`), design and hold repair on global-route
parasitics with an incremental re-route that takes the same options
(`grepair`), and detailed routing (`route`). Each change was first judged
at global routing on r11's databases. On the global routes setup is
-16.3 ps at SS (total -80.0 ps) against r11's -348.1 ps, with no overflow;
after the repair stage -11.5 ps (total -26.8 ps), hold +10.1 ps at FF and
no pin over the slew limit. Setup is left to the threshold-swap ECO on
the routed, extracted design.
Detailed routing of r12 (flow of commit 31e05a9) ended clean: 54,108
markers after the first pass, 25 after six, 12 after eight, and none
after the router's ninth pass on its stubborn tiles, in 2 hours
48 minutes; the seventh pass alone took an hour. On parasitics extracted
from the routed layout, setup at SS is 120.6 ps worse than on the global
routes (-132.1 ps, 638 endpoints failing, against 43.5 ps of difference
in r06), and the threshold-swap ECO brought it to -88.0 ps (total
-484.7 ps) with SLVT at 4.4% of the cells; hold at FF is +5.9 ps. So
the gated design has a routed GDS that does not yet meet setup.
`make handoff` built every view from r12's final database and they all
agree (`doc/handoff.rst`). The whole `make signoff` of that database
gave SIGNOFF FAIL: `slack` fails on setup at SS (-87.7 ps, 18 endpoints,
the flow's own figure; hold passes at every corner, +6.5 ps at FF),
`electrical` fails on slew (703 pins over 0.32 ns at SS, worst 0.39 ns)
and on two pins' capacitance, `ir` is open at 10.03% on VDD and 10.75% on
VSS with end feeds only (r07: 32.0% and 33.3%), `mutants` is open at 25
of 30, and the other 24 checks passed, LVS, DRC, routing, equivalence,
gate-level simulation, clocks and power among them. Every project check
passed on the same database. The release run (`signoff run
signoff/inkberry_arb.toml --release`) on the same database gave SIGNOFF
FAIL on `slack`, `electrical`, `ir` and `mutants`, 25 checks passing.

Run r13 (runs/r13_final/record.rst) rebuilds the design from a clean
`build/` with the flow of commit 159f37e. On r12's worst path the
extracted wire capacitance was 37 to 46% above the global-route estimate,
so the stages after global routing time with the platform's capacitance
scaled by 1.4. On those parasitics the global routes miss setup by
257.6 ps. Setup repair by `repair_timing` ran at about nine iterations a
minute on some 2,000 failing endpoints, so the repair stage takes setup
by swapping the LVT cells of every path within 20 ps to SLVT, each pass
timed on a fresh global-route estimate: setup -74.2 ps (total
-5,063.4 ps), hold +10.1 ps at FF, 10.9% of the cells SLVT. Detailed
routing ended clean in 1 hour 46 minutes (r12: 2 hours 48 minutes). On
the extracted layout setup was -75.8 ps (total -1,663.1 ps), against
r12's -132.1 ps, so the scaled capacitance predicted the routed timing
within 2 ps. The routed ECO (flow of commit a573c13) repairs slew and
hold on extracted parasitics, swaps thresholds, steps up the drive of
small cells with slow outputs on the failing paths, routes the changed
nets again (689 nets) and swaps thresholds on a new extraction: setup
-28.5 ps on 20 endpoints, hold +8.9 ps at FF, 11.0% SLVT. The drive steps
gained little once their cells were legalized and routed (-75.8 to
-70.0 ps); what is left is wire delay on a 28-load net of the matcher
(about 120 ps to its far load) and one cell of the largest drive, which
need buffering, not larger cells (runs/r13_final/record.rst, section 9).
The whole `make signoff` of r13 gave SIGNOFF FAIL on `slack` and
`electrical` (6 pins over the slew limit at FF by up to 4.8 ps), with
`ir` and `mutants` open; 24 checks passed. `make handoff`
built every view from r13's final database and they all agree
(`doc/handoff.rst`). The release run (`signoff run signoff/inkberry_arb.toml --release`) on the same database gave SIGNOFF FAIL on `slack`, `electrical`, `ir` and `mutants`, 25 checks passing (runs/r13_final/record.rst, section 11).

Run r14 (runs/r14_final/record.rst) takes r13's final database through
two new stages (flow of commit 510d38b). The paths r13 left lost their
time on wire delay of wide nets (one buffer driving 28 loads over 40 by
30 um, 75 to 103 ps to its far loads and the 6 slew pins at FF) and on a
cell at its largest drive, so the `split` stage buffers the long nets of
the paths within 15 ps (35 buffers on 25 nets, each kept only where it
gains at its driver), legalizes them with every other cell locked and
routes the 59 changed nets again (clean in 59 minutes): extracted setup
-0.1 ps, hold +8.9 ps. The threshold swaps of every stage look cells up
by their database name, where a register keeps its bus index escaped,
so no register had ever been swapped; the `regswap` stage swaps the 4
registers of the paths within 10 ps through the timer: +11.7 ps. The
whole `make signoff` of r14 gave SIGNOFF OPEN, with only `ir` and
`mutants` open on their rows and 26 checks passing, and every project
check passed. `make handoff` built every view from r14's final database
and they all agree (`doc/handoff.rst`). The release run (`signoff run
signoff/inkberry_arb.toml --release`) on the same database gave SIGNOFF
FAIL on `ir` and `mutants`, the two open rows, with 27 checks passing and
`record` finding runs/signoff.csv equal to the run's figures
(runs/r14_final/record.rst, section 9).

## Closed and open

Closed:
- Full-size RTL of every unit, frozen at commit 547154c with clock gates,
  `ITERATIONS` = 5 (4 to 6 accepted).
- Testbench of twelve runs against the Python reference model, including
  a queue filled to 16,383 cells with drops of the same and another
  profile; sign-off's `bench` and `coverage` (99.68% of lines, 99.58% of
  branches, run r14) pass on the gated RTL, and the four-state reset check
  passes.
- The design reviews' cases, the clock gate review (G1 to G5) and the
  closure plan review (C1 to C5), each with its test or run
  (`doc/design_review.rst`).
- The flow from RTL to GDS under make, now with one tie cell for each
  constant pin, the paired grid, SRAM clock gates placed at their macros
  and fed like the SRAM buffers, a 15 ps hold margin, the flow's own
  grid analysis (`make ir_place`), placement driven by the global
  router's congestion (run r11), and two routed ECO rounds with their
  re-routes and a register-swap stage (run r14).
- Setup and slew at every corner in both modes (run r14: setup +11.7 ps
  at SS, hold +8.9 ps at FF, worst slew 0.2905 ns).
- `scripts/clock_report.tcl` counted the same 2,448 `core_clk` port
  registers as sign-off on r07's database (the scan ports' first and last
  chain registers had been left out); on r14's it counts 2,447, the same
  number as sign-off's `clocks` check.
- Hand-off views with constraint views that stand alone and timing views
  without supply pins, each timing view written in a session of its own,
  read against each other by `scripts/check_views.py` in `make handoff`:
  built from run r14's final database, every item passes (2,586 signal
  pins, die size, port budgets, both constraint views, 12,894 scan
  flip-flops); `doc/handoff.rst`, section 6.
- Run r07: SIGNOFF OPEN on `ir` and `electrical` (runs/r06_full).
- Run r14: SIGNOFF OPEN with only the `ir` row and the `mutants` row
  (whose reason is the tool's) open, 26 checks passing, and every project
  check passing on the same database.

Open (see `signoff/pending`):
- Static IR drop: 10.04% on VDD and 10.77% on VSS by sign-off on run
  r14's routed database (r13: the same; r07: 32.0% and 33.3%), against
  3%. It needs feed rows inside the outline at most 38.9 um apart, which
  the seven-metal stack cannot give; the integration notes state it as a
  requirement on the chip plan.
- Release 1.1 is commit e5b0783 (tag `v1.1`), which records r14's release run, and it is not signed off: the release bars fail the two open rows, `ir` and `mutants`. Release 1.0 (commit c02175c, tag `v1.0`) recorded r13's, which failed on `slack`, `electrical`, `ir` and `mutants`.
- Mutants: 25 of 30 caught since the clock gates (bar 85%), a row whose
  reason is the tool's: the three survivors that hold a clock gate open
  are the kind that sign-off replaces once its equivalence analysis ends,
  and at this size it does not end; tried again alone at run r14, with the
  same result. The testbench's output hash (`make mutant_hash`) shows that
  no run sees any of the six survivors at a port
  (runs/r13_final/record.rst, section 2); that is no proof.
- The threshold swaps of `flow/vt_swap.tcl` find cells by database name
  and so skip every register (runs/r14_final/record.rst, section 5); the
  `regswap` stage covers the registers of the last paths, and the
  procedure itself is left as it is, since it is an input of the repair
  and ECO stages.
- The routed ECO's detailed routing stops once with DRT-1231 on the same
  untouched net (`u_matcher.request[680]_reg/SE`) in both rounds; the
  retry that removes that net's wires costs about 20 minutes a round.
- The documents state two outcomes for an arrival and a grant of one full
  queue in one slot (listed in `signoff/pending`).
- Clock routing rule: double spacing at the default width, since the
  double width (0.048 um on M5) is outside M5's width table.
- Attempt 1 was not confirmed alone on a routed design: run r09 was
  stopped in hold repair.
- `scripts/check_floorplan.py` reads some flow settings from the scripts by
  pattern, so a reformatted setting line makes it fail rather than pass.
- The placer's second timing-driven pass crashes (signal 8 in the
  detailed placer's macro check, called by the resizer) after the
  router-driven routability passes, whether its repairs are kept or not,
  so the placer makes one timing-driven pass and placement timing is
  worse than r10's (runs/r11_final/record.rst, section 4).
- Run time of the flow: from a clean `build/` run r13 took 17 minutes to
  synthesis and the grid, one hour to place, 36 minutes for the clock
  tree, one hour for global routing, 31 minutes for the repair stage,
  1 hour 46 minutes for detailed routing and 69 minutes for the routed
  ECO and the GDS; run r14's second ECO took 86 minutes and the register
  swaps and the GDS 3 more; the whole sign-off took 73 minutes (4,358 s to
  the last check, beside the hand-off views). A rebuild and sign-off take
  about nine hours, which is more than one working session;
  r13's routing was started twice for that reason, and r14 started from
  r13's routed ECO database.
- CI passed in 24.3 minutes (1,459 s) at the last landed commit (6453c51),
  over the 20-minute aim; it took 31.6 minutes (1,896 s) from a clean
  clone with an empty HOME at commit 7b78ac4, beside run r13's placement.
  Synthesis takes 17 of them (815 s in ABC's delay script) and placement
  8. CI synthesis with ABC's default script (commit 2048787) took CI to
  26.1 minutes (1,567 s) beside run r13's detailed routing, but its
  smaller netlist fills 53.69% of the core at the floorplan, and CI's
  floorplan check (55% within 0.5) failed on it, so it was reverted.
  CI passes with mutants open.

The design is not signed off.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

```
make platform      # seven-metal technology set-up from the installed kit
make synth         # build/inkberry_arb/1_synth.v
make place         # floorplan, power grid, scan, placement: 3_place.odb
make ir_place      # the flow's static drop analysis of the placed design
make groute        # clock trees, then global routing: 5_1_global.odb
make grepair       # design and hold repair and threshold swaps on global-route parasitics (capacitance x1.4): 5_2_groute.odb
make route         # detailed routing and fill: 5_route.odb
make eco           # slew and hold repair, threshold swaps and drive steps on extracted parasitics, incremental re-route, threshold swaps on a new extraction: 5_eco.odb
make split         # buffers on the long nets of near-critical paths, incremental re-route, threshold swaps on a new extraction: 5_split.odb
make regswap       # SLVT swaps of the registers on the paths within 10 ps, hold kept at FF: 5_regswap.odb
make final         # 6_final.odb, .def, .v, .gds
make mutant_hash   # output hashes of the mutant survivors against the unmutated design (MUTANTS_DIR)
make handoff       # abstract LEF, netlist and scan chains, SPEF, Liberty at SS, TT and FF, SDC per mode, read against each other
make signoff       # the whole sign-off run, then the project's checks (SIGNOFF_FLAGS=--record renews runs/signoff.csv, SIGNOFF_JOBS sets its cores)
make ci            # the test command of CI
make model         # regenerate tests/cases from the reference model
```

The test command is `.ci/run`, which runs `make -j2 ci`: sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the model's
self-check and the project checks' self-test, beside the flow through
global placement and legalization (`build/ci/3_ci.odb`), `signoff run
--early` on that database and `scripts/check_floorplan.py`.

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the macro simulation models |
| `model/` | Python reference model and the case generator |
| `tests/` | generated traffic cases and inputs of the project's checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, synthesis, OpenROAD stages, grid analysis, GDS stream |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, hand-off report, design review |
| `runs/` | run table, run records and pictures |
