# Inkberry-ARB

Inkberry-ARB is the cell-slot arbiter of a 32-port packet-optical switch. In every
10-cycle fabric slot it grants up to 32 input-output pairs from 1024 virtual output
queues in eight SRAM banks, honouring calendar (TDM) reservations first and filling
the slot by five iterations of round-robin matching. It returns grants with sequence
numbers, egress notices and XOFF messages, is configured over a 32-bit register ring
on its own clock, and is built for ASAP7 at 850 MHz with routing on M1 to M7 only.

<img src="runs/r15_rebuild/final.png" width="260" alt="routed layout of run r15">

## Targets and results

The figures below come from run r15 (runs/r15_rebuild/record.rst): a clean rebuild
of the RTL of commit 547154c by one `make final` from a fresh clone, flow of commit
510d38b, judged by one whole `make signoff` at commit ab0d8eb (figures in
runs/signoff.csv).

| Target | Specification | Measured | Run and source |
|---|---|---|---|
| Throughput, cycles between matchings | 10 | 10 | r15, sign-off `bench` (`workload` run) |
| Throughput, lowest port | 217.6 Gb/s | 217.69 Gb/s | r15, sign-off `bench` (`workload` run) |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack >= 0 | +14.0 ps (r14: +11.7 ps), +174.8 ps in shift mode | r15, sign-off `slack` |
| Hold at every corner | slack >= 0 | +10.3 ps at FF, the worst corner | r15, sign-off `slack` |
| Slew | <= 0.32 ns | no pin over, worst 0.3088 ns at SS | r15, sign-off `electrical` |
| Capacitance | Liberty limits | no pin over (worst 19.26 of 23.04 fF) | r15, sign-off `electrical` |
| Clock skew at port registers | within 5% of the period of their mean (58.8 ps) | 22.1 ps at SS (18.8 ps by the project's report) | r15, sign-off `clocks`, `scripts/clock_report.tcl` |
| Clock insertion delay and skew | reported | `core_clk` 313.4 ps at SS with 42.4 ps of skew, `ring_clk` 103.1 ps with 4.1 ps | r15, `scripts/clock_report.tcl` |
| Utilization | 55% at floorplan | 54.69% at floorplan, 60.54% routed | r15, floorplan report and `scripts/check_layout.py` |
| SLVT share of cells | <= 28% | 10.24% (10,884 of 106,336 cells) | r15, `scripts/check_layout.py` |
| Grid track share M6 / M7 | <= 15% / 25% | 11.25% / 21.79% of tracks | r15, `scripts/check_layout.py` |
| Static IR drop per rail | <= 3% | **10.04% on VDD**, **10.77% on VSS** (r07: 32.0% and 33.3%) | r15, sign-off `ir` |
| Shapes on M8, M9 and their vias | none | none in the database or the GDS | r15, `scripts/check_layout.py`, `scripts/check_gds.py` |
| DRC, LVS, antenna, routing | clean | DRC and routing pass with 0 router markers, LVS passes by tracing (the kit has no LVS deck), antenna not applicable (no antenna rules) | r15, sign-off `drc`, `lvs`, `antenna`, `routing` |
| Power at TT, `workload` run | reported | 113.53 mW: Liberty groups 55.53 mW (internal 42.73, switching 10.71, leakage 2.09) plus 58.00 mW that sign-off adds for the 14 macros (6 x 3 mW and 8 x 5 mW) | r15, sign-off `power` (record, section 7) |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | r15, sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.68% of lines, 99.58% of branches | r15, sign-off `coverage` |
| Die outline | 1.5:1, goal 36,275 um2 | 232.200 x 156.060 um (36,237.1 um2) | r15, sign-off `goals` |

A rebuild does not repeat every figure. Run r15 matches runs r13 and r14 exactly
through the clock tree, and its global routing repeated itself byte for byte, but
r13's global routing differed, and after detailed routing r15 and an earlier clean
rebuild part by about 4 ps of setup at the first routed ECO. The closure stages,
which choose their nets and cells from the timing, absorbed it: sign-off setup is
+11.7 ps in r14 and +14.0 ps in r15 (runs/r15_rebuild/record.rst, sections 3 and 4).

## Status

The design is not signed off: static IR drop is about three times its limit, so no
release passes the release bars. Figures of release 1.3 come from run r19
(runs/r19_release13/record.rst), built by `make final` and `make eco_final` from a
clean `build/` at commit fcd0843 and judged at that content.

| Release | Database | Whole sign-off | Release run |
|---|---|---|---|
| 1.3, functional ECO 1 (this commit's content, tag `v1.3`) | run r19: ECO on release 1.2's routed database | SIGNOFF OPEN, 28 passing, only `ir` open | SIGNOFF FAIL on `ir` alone, 29 passing (second attempt; the first was stopped by the out-of-memory killer) |
| 1.2 (commit 0cac9ca, tag `v1.2`) | run r15, repeated stage by stage by run r19 | SIGNOFF OPEN, only `ir` open (r15: 26 passing; r19 with sign-off 1.6d: 28) | SIGNOFF FAIL on `ir` alone (r15) |
| 1.1 (commit e5b0783, tag `v1.1`) | run r14 | SIGNOFF OPEN (`ir`, `mutants`) | SIGNOFF FAIL |
| 1.0 (commit c02175c, tag `v1.0`) | run r13 | SIGNOFF FAIL | SIGNOFF FAIL |

Release 1.3 drops an arrival at a full queue (16,383 cells) whatever its bank's
other reads, where release 1.2 kept it when the bank merged it with the grant
(specification section 5.2, interface section 6). It is a base-layer ECO on release
1.2's routed database (the block has no spare cells): 10,423 gates copied for 504
changed registers, 11,288 cells added, 5,000 removed, 0 moved, 23,772 nets rerouted.
Sign-off's `frozen` passes with no change to ports, pins, pin order, outline, placement
or clock tree, `equiv` passes against the patched RTL, and the bench run
`full_collision` passes on the patched RTL and both ECO netlists (`gatesim`) and was
recorded failing on the frozen RTL (run r16). Setup at SS +5.9 ps (release 1.2:
+14.0), hold at FF +9.6 ps (+10.3), worst slew 0.3102 ns, power 114.14 mW.

Open (all in `signoff/pending`, or listed here):
- Static IR drop of 10.08% on VDD and 10.84% on VSS (release 1.2: 10.04% and 10.77%)
  against 3%. Feed rows inside the outline at most 38.9 um apart are needed
  (integration notes, section 3).
- Mutant survivors 1, 7 and 94 show at no port; the bars allow for them.
- `flow/vt_swap.tcl` finds cells by database name and so skips registers; the
  `regswap` stage covers the last paths (run r14's record, section 5).
- DRT-1231 on untouched pins in routed ECOs (r15, r16); `-min_access_points 2`
  waits for the next re-implementation, which must also place spare cells for a
  metal-only ECO (integration notes, section 10.1).
- Clock nets get double spacing at the default width (run r05's record, section 2).
- Attempt 1 of the grid was not confirmed alone on a routed design (run r09).
- `scripts/check_floorplan.py` reads flow settings by pattern (a reformatted line
  fails it rather than passing it).
- The placer's second timing-driven pass crashes (signal 8), so placement makes one.
- The worst slew, 0.3102 ns at SS, is 10 ps inside its limit.
- Run r16's two routing sessions repaired one database differently; not traced.

Closed:
- One outcome for the full-queue collision in the specification, interface, model,
  patched RTL and bench, reviewed with a bank-level probe (design review, E1 to E6).
- Full-size RTL frozen at commit 547154c and its twelve-run testbench against the
  Python reference model; `bench`, `coverage`, `mutants` and the four-state reset.
- Flow from RTL to GDS under make: `make final` from a clean checkout took 3 h 38 min
  on 15 cores (r19), the ECO stage 49 min, the ECO's whole sign-off 56 min.
- Setup, hold and slew at every corner in both modes, every project check and the
  hand-off views, for release 1.2 (r15) and release 1.3 (r19).
- CI passed in a fresh clone with an empty HOME at commit fcd0843 in 15.2 min (912 s),
  beside run r19's synthesis and placement (runs/runs.rst, section 2.6).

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
make eco_final     # functional ECO 1 (release 1.3) on release 1.2's database: build/inkberry_arb_eco1/6_final.gds
make eco_bench_frozen  # the patched bench's new run on the frozen RTL, which must fail
make eco_probe     # bank-level collision probe on the patched and frozen RTL
make handoff       # abstract LEF, netlist and scan chains, SPEF, Liberty at SS, TT and FF, SDC per mode, read against each other, for both databases
make signoff       # the whole sign-off runs of release 1.2 and of the ECO, each with the project's checks (SIGNOFF_FLAGS=--record renews runs/signoff.csv, SIGNOFF_JOBS sets its cores)
make ci            # the test command of CI
make model         # regenerate tests/cases from the reference model
```

The test command is `.ci/run`, which runs `make -j2 ci`: sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the ECO configuration's
`lock`, `design` and `bench`, the model's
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
| `eco/` | functional ECO 1: patch of the frozen RTL and bench, its design file, the ECO stage scripts and the bank probe |
| `signoff/` | sign-off configurations of release 1.2 and of the ECO, locked limits, open items |
| `doc/` | specification, interface, integration notes, hand-off report, design review |
| `runs/` | run table, run records and pictures |
