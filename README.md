# Inkberry-ARB

Inkberry-ARB is the cell-slot arbiter of a 32-port packet-optical switch.
Every 10-cycle fabric slot it grants up to 32 input-output pairs from 1024
virtual output queues held in eight SRAM banks, honouring calendar (TDM)
reservations first and filling the slot by five iterations of round-robin
matching. It returns grants with sequence numbers, egress notices and XOFF
messages, and is configured over a 32-bit register ring on its own clock.
The block is built for ASAP7 at 850 MHz with routing on M1 to M7 only.

<img src="runs/r12_final/final.png" width="260" alt="routed layout of run r12">

## Targets and results

The figures below come from run r12 (runs/r12_final/record.rst): the
gated RTL frozen at commit 547154c in the turned outline, taken to a
routed GDS by the flow of commit 31e05a9 (synthesis to the clock-tree
stage are run r11's, whose stamps did not change) and judged by one whole
`make signoff` at commit a6070a9, whose flow files are the same; the
sign-off figures are in runs/signoff.csv. The picture above is that
routed layout. The verdict is SIGNOFF FAIL: 24 checks passed, `slack`
(setup at SS) and `electrical` (slew) failed, and `ir` and `mutants` are
open on their rows in `signoff/pending`. The design is not signed off
and release 1.0 is not cut.

| Target | Specification | Measured (r12) | Source |
|---|---|---|---|
| Throughput, cycles between matchings | 10 | 10 | sign-off `bench`, run `workload` |
| Throughput, lowest port | 217.6 Gb/s | 217.69 Gb/s | sign-off `bench`, run `workload` |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack >= 0 | **-87.7 ps** on 18 endpoints of the matcher's iteration loop (-482.8 ps in all); shift mode +120.8 ps | sign-off `slack` |
| Hold at every corner | slack >= 0 | +6.5 ps at FF, +9.1 ps at TT, +13.5 ps at SS | sign-off `slack` |
| Slew | <= 0.32 ns | **703 pins over at SS** (worst 0.39 ns), 130 at TT, 141 at FF | sign-off `electrical` |
| Capacitance | Liberty limits | **2 pins over** (29.8 fF and 24.7 fF against 23.0 fF at SS) | sign-off `electrical` |
| Clock skew at port registers | within 5% of the period of their mean (58.8 ps) | 23.9 ps at SS | sign-off `clocks` |
| Clock insertion delay and skew | reported | insertion 314 ps at SS (191 ps at FF), skew 44.3 ps, clock pin slew 19.0 ps at TT (limit 60) | sign-off `clocks`, `scripts/clock_report.tcl` |
| Utilization | 55% at floorplan | 59.67% routed | `scripts/check_layout.py` |
| SLVT share of cells | <= 28% | 4.35% (4,564 of 104,924 cells) | `scripts/check_layout.py` |
| Grid track share M6 / M7 | <= 15% / 25% | 11.25% / 21.79% of tracks | `scripts/check_layout.py` |
| Static IR drop per rail | <= 3% | **10.03% on VDD, 10.75% on VSS** (r07: 32.0% and 33.3%) | sign-off `ir` |
| Shapes on M8, M9 and their vias | none | none in the database or the GDS | `scripts/check_layout.py`, `scripts/check_gds.py` |
| DRC, LVS, antenna, routing | clean | routing 0 markers; DRC deck passed (67,838 markers in 15 rules that stock blocks break, not judged); LVS passed by tracing (the kit has no LVS deck); antenna not applicable (the kit has no antenna rules) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Power at TT, `workload` run | reported | 113.1 mW (macros 78.3 mW, clock 12.8 mW, leakage 2.0 mW); r07 144.7 mW | sign-off `power` |
| Coverage, lines and branches | 90% | 99.7% and 99.6% | sign-off `coverage` |
| Die outline | 1.5:1, goal 36,275 um2 | 232.200 x 156.060 um (36,237.1 um2) | sign-off `goals` |

The design is one flat level, so sign-off's own timing is its flat
timing. The project's own checks (`scripts/`) cover what sign-off does not
measure: scan shift through every chain, four-state reset, utilization,
SLVT share, grid track share, M8/M9 absence, and skew and insertion delay;
`scripts/selftest.sh` shows each failing on a bad input. On r12's final
database every project check passed, run by `make signoff` after the
sign-off run: four-state reset (`scripts/xcheck.sh`), scan shift through
all 8 chains of the routed netlist (`scripts/scan_shift.sh`), layout,
GDS layers and the clock report. The last signed run before the clock
gates, r07 (RTL 68d1f30), was SIGNOFF OPEN on `ir` and `electrical`
(tie-net slew) with setup +10.5 ps and hold +0.5 ps at FF
(runs/r06_full/record.rst).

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
-5,063.4 ps), hold +10.1 ps at FF, 10.9% of the cells SLVT. The paths
left need larger cells of the matcher's iteration loop, which the routed
ECO's repair sizes. Detailed routing of r13 was started at commit
129e33f; no routed or signed-off figure of r13 exists yet.

## Closed and open

Closed:
- Full-size RTL of every unit, frozen at commit 547154c with clock gates,
  `ITERATIONS` = 5 (4 to 6 accepted).
- Testbench of twelve runs against the Python reference model, including
  a queue filled to 16,383 cells with drops of the same and another
  profile; sign-off's `bench` and `coverage` (99.7% of lines, 99.6% of
  branches) pass on the gated RTL, and the four-state reset check passes.
- The design reviews' cases, the clock gate review (G1 to G5) and the
  closure plan review (C1 to C5), each with its test or run
  (`doc/design_review.rst`).
- The flow from RTL to GDS under make, now with one tie cell for each
  constant pin, the paired grid, SRAM clock gates placed at their macros
  and fed like the SRAM buffers, a 15 ps hold margin, the flow's own
  grid analysis (`make ir_place`), and placement driven by the global
  router's congestion, with which global routing of the gated design
  clears its overflow (run r11).
- `scripts/clock_report.tcl` counted the same 2,448 `core_clk` port
  registers as sign-off on r07's database (the scan ports' first and last
  chain registers had been left out); on r12's it counts 2,447, not
  compared with sign-off's count.
- Hand-off views with constraint views that stand alone and timing views
  without supply pins, each timing view written in a session of its own,
  read against each other by `scripts/check_views.py` in `make handoff`:
  built from run r12's final database, every item passes (2,586 signal
  pins, die size, port budgets, both constraint views, 12,894 scan
  flip-flops); `doc/handoff.rst`, section 6.
- Run r07: SIGNOFF OPEN on `ir` and `electrical` (runs/r06_full).
- Run r12, the gated design routed clean: 24 sign-off checks pass, LVS,
  DRC, routing, equivalence, gate-level simulation, clocks and power among
  them, hold +6.5 ps at FF, and every project check passes.

Open (see `signoff/pending`):
- Static IR drop: 10.03% on VDD and 10.75% on VSS by sign-off on run
  r12's routed database (r07: 32.0% and 33.3%), against 3%. It needs feed rows inside the outline at most
  38.9 um apart, which the seven-metal stack cannot give; the integration
  notes state it as a requirement on the chip plan.
- Setup and slew of the gated design: run r12's whole sign-off fails
  `slack` (setup at SS -87.7 ps on 18 endpoints of the matcher's
  iteration loop) and `electrical` (703 pins over the slew limit at SS,
  two over their capacitance limit). Run r12 met the global-route timing
  that r11 missed (setup -11.5 ps, hold +10.1 ps after the repair stage,
  no slew violation) and routed clean, but extraction reads a few long
  nets far slower than the global routes did (setup 132.1 ps short before
  the threshold-swap ECO; runs/r12_final/record.rst, section 7). The
  cause is the platform's wire capacitance, which reads about 40% low for
  this design's dense upper-layer routing (37 to 46% on the worst path's
  nets; runs/r13_final/record.rst, section 3). Run r13 repairs after
  global routing with it scaled by 1.4 and takes setup by threshold
  swaps; it has not yet been routed and signed off. Until it is, there is
  no signed-off database, the hand-off views describe a design that
  misses setup, and release 1.0 is not cut.
- Release 1.0: the release run on r12's database gives SIGNOFF FAIL
  (`slack`, `electrical`, `ir`, `mutants`), so release 1.0 is not cut.
- Detailed routing took 2 hours 48 minutes in r12, an hour of it one
  worker on the seventh pass; the net it searched was not identified.
- Run time of the flow: from a clean `build/` run r13 took 17 minutes to
  synthesis and the grid, one hour to place, 36 minutes for the clock
  tree, one hour for global routing and 31 minutes for the repair stage;
  with detailed routing (r12: 2 hours 48 minutes), the routed ECO and a
  whole sign-off of about 70 minutes, a rebuild and sign-off take about
  eight hours.
- Mutants: 25 of 30 caught since the clock gates (bar 85%), a row whose
  reason is the tool's: the three survivors that hold a clock gate open
  are the kind that sign-off replaces once its equivalence analysis ends,
  and at this size it does not end. The testbench's output hash
  (`make mutant_hash`) shows that no run sees any of the six survivors
  at a port (runs/r13_final/record.rst, section 2); that is no proof.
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
- CI took 31.6 minutes (1,896 s) from a clean clone with an empty HOME at
  commit 7b78ac4, beside run r13's placement, over the 20-minute aim.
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
make eco           # repair on extracted parasitics with an incremental re-route, then threshold swaps: 5_eco.odb
make final         # 6_final.odb, .def, .v, .gds
make mutant_hash   # output hashes of the mutant survivors against the unmutated design (MUTANTS_DIR)
make handoff       # abstract LEF, netlist and scan chains, SPEF, Liberty at SS, TT and FF, SDC per mode, read against each other
make signoff       # the whole sign-off run, then the project's checks (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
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
