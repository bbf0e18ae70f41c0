# Inkberry-ARB

Inkberry-ARB is the cell-slot arbiter of a 32-port packet-optical switch. In every
10-cycle fabric slot it grants up to 32 input-output pairs from 1024 virtual output
queues in eight SRAM banks, honouring calendar (TDM) reservations first and filling
the slot by five iterations of round-robin matching. It returns grants with sequence
numbers, egress notices and XOFF messages, is configured over a 32-bit register ring
on its own clock, and is built for ASAP7 at 850 MHz with routing on M1 to M7 only.

<img src="runs/r14_final/final.png" width="260" alt="routed layout of run r14">

## Targets and results

The figures below come from run r14 (runs/r14_final/record.rst), which took r13's
routed database of the RTL of commit 547154c (flow of commit a573c13) through a
second routed ECO and register swaps by the flow of commit 510d38b and was judged by
one whole `make signoff` at that commit (figures in runs/signoff.csv).

| Target | Specification | Measured | Run and source |
|---|---|---|---|
| Throughput, cycles between matchings | 10 | 10 | r14, sign-off `bench` (`workload` run) |
| Throughput, lowest port | 217.6 Gb/s | 217.69 Gb/s | r14, sign-off `bench` (`workload` run) |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack >= 0 | +11.7 ps (r13: -28.5 ps) | r14, sign-off `slack` |
| Hold at every corner | slack >= 0 | +8.9 ps at FF, the worst corner | r14, sign-off `slack` |
| Slew | <= 0.32 ns | no pin over, worst 0.2905 ns at SS (r13: 6 pins over at FF) | r14, sign-off `electrical` |
| Capacitance | Liberty limits | no pin over | r14, sign-off `electrical` |
| Clock skew at port registers | within 5% of the period of their mean (58.8 ps) | 22.7 ps at SS (19.4 ps by the project's report) | r14, sign-off `clocks`, `scripts/clock_report.tcl` |
| Clock insertion delay and skew | reported | `core_clk` 314.4 ps at SS with 41.9 ps of skew, `ring_clk` 102.3 ps with 4.2 ps | r14, `scripts/clock_report.tcl` |
| Utilization | 55% at floorplan | 54.69% at floorplan (r10, the same netlist and outline), 60.54% routed | r10 floorplan stage, r14 `scripts/check_layout.py` |
| SLVT share of cells | <= 28% | 10.97% (11,668 of 106,354 cells) | r14, `scripts/check_layout.py` |
| Grid track share M6 / M7 | <= 15% / 25% | 11.25% / 21.79% of tracks | r14, `scripts/check_layout.py` |
| Static IR drop per rail | <= 3% | **10.04% on VDD**, **10.77% on VSS** (r07: 32.0% and 33.3%) | r14, sign-off `ir` |
| Shapes on M8, M9 and their vias | none | none in the database or the GDS | r14, `scripts/check_layout.py`, `scripts/check_gds.py` |
| DRC, LVS, antenna, routing | clean | DRC and routing pass with 0 router markers, LVS passes by tracing (the kit has no LVS deck), antenna not applicable (no antenna rules) | r14, sign-off `drc`, `lvs`, `antenna`, `routing` |
| Power at TT, `workload` run | reported | 113.5 mW: Liberty groups 55.5 mW (internal 42.7, switching 10.7, leakage 2.1) plus 58.0 mW that sign-off adds for the 14 macros (6 x 3 mW and 8 x 5 mW). By group, macros 78.3, sequential 14.1, clock 12.8, combinational 8.3 mW | r14, sign-off `power` |
| Coverage, lines and branches | 90% | 99.68% of lines, 99.58% of branches | r14, sign-off `coverage` |
| Die outline | 1.5:1, goal 36,275 um2 | 232.200 x 156.060 um (36,237.1 um2) | r14, sign-off `goals` |

## Status

The design is not signed off. Run r14's whole sign-off gave SIGNOFF OPEN, with 26
checks passing and only the `ir` and `mutants` rows of `signoff/pending` open.
Release 1.1 is commit e5b0783 (tag `v1.1`), which records r14's release run, SIGNOFF
FAIL on those two rows alone (the release bars fail open rows) with 27 checks
passing. Release 1.0 (commit c02175c, tag `v1.0`) was r13's.

Open (the drop, three mutant survivors and the full-queue case stand in `signoff/pending`):
- Static IR drop of 10.04% on VDD and 10.77% on VSS against 3%, after three measured
  attempts. Feed rows inside the outline at most 38.9 um apart are needed, which the
  integration notes (section 3) ask of the chip plan.
- `flow/vt_swap.tcl` finds cells by database name and so skips every register. The
  `regswap` stage covers the last paths (run r14's record, section 5).
- The routed ECO's detailed routing stops once with DRT-1231 on one untouched net in
  both rounds, and the retry costs about 20 minutes a round (run r14's record,
  section 4).
- Two outcomes are documented for an arrival and a grant of one full queue in a slot.
- Clock nets get double spacing at the default width, as the double width (0.048 um
  on M5) is not in M5's width table (run r05's record, section 2).
- Attempt 1 was not confirmed alone on a routed design (run r09 stopped in hold repair).
- `scripts/check_floorplan.py` reads flow settings by pattern, so a reformatted line
  makes it fail rather than pass.
- The placer's second timing-driven pass crashes (signal 8), so placement makes one
  and its timing is worse than r10's (run r11's record, sections 1 and 4).
- A rebuild and sign-off take about nine hours (runs/runs.rst, section 2.5).
- CI passed in 24.3 minutes (1,459 s) at commit 6453c51, over the 20-minute aim,
  with mutants open (runs/runs.rst, section 2.6).

Closed:
- Full-size RTL frozen at commit 547154c (29 clock gates, `ITERATIONS` = 5, 4 to 6
  accepted), and its testbench of twelve runs against the Python reference model.
- Sign-off's `bench` and `coverage` and the four-state reset check on the gated RTL.
- Design, clock gate (G1 to G5) and closure plan (C1 to C5) review cases, each with
  its test or run (`doc/design_review.rst`).
- Mutants: 28 of 30 caught (19 of 20 in control logic) by sign-off's `mutants` check
  alone at commit ed4978b, since the macro models count SRAM clock edges with no
  access and the bench fails on any outside reset (`doc/design_review.rst`, T1).
- Flow from RTL to GDS under make, with two routed ECO rounds and register swaps
  (runs/runs.rst, section 2.1).
- Setup, hold and slew at every corner in both modes, every project check, and the
  hand-off views (`doc/handoff.rst`, section 6), all on run r14.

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
