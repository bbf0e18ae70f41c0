# Inkberry-ARB

Inkberry-ARB is the cell-slot arbiter of a 32-port packet-optical switch. In every
10-cycle fabric slot it grants up to 32 input-output pairs from 1024 virtual output
queues in eight SRAM banks, honouring calendar (TDM) reservations first and filling
the slot by five iterations of round-robin matching. It returns grants with sequence
numbers, egress notices and XOFF messages, is configured over a 32-bit register ring
on its own clock, and is built for ASAP7 at 850 MHz with routing on M1 to M7 only.

<img src="runs/r20_release14/final.png" width="260" alt="routed layout of run r20">

## Targets and results

The figures below come from run r20 (runs/r20_release14/record.rst): release 1.4,
built by one `make final` from a clean `build/` at commit fc865c2 and judged
by one whole `make signoff` at commit fc865c2 (figures in runs/signoff.csv).
Both SRAM types have only the kit's typical view, which the constraints use at every
corner with a 10% derate on cell delay while the macros' own setup and hold checks
keep their typical values, so the timing and power figures are estimates.

| Target | Specification | Measured | Run and source |
|---|---|---|---|
| Throughput, cycles between matchings | 10 | 10 | r20, sign-off `bench` (`workload` run) |
| Throughput, lowest port | 217.6 Gb/s | 217.69 Gb/s | r20, sign-off `bench` (`workload` run) |
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack >= 0 | +8.8 ps, +136.8 ps in shift mode (estimates) | r20, sign-off `slack` |
| Hold at every corner | slack >= 0 | +0.6 ps at FF, the worst corner (estimate) | r20, sign-off `slack` |
| Slew | <= 0.32 ns | no pin over, worst 0.2901 ns at SS | r20, sign-off `electrical` |
| Capacitance | Liberty limits | no pin over (worst 20.00 of 23.04 fF at FF) | r20, sign-off `electrical` |
| Clock skew at port registers | within 5% of the period of their mean (58.8 ps) | 30.6 ps at SS (25.2 ps by the project's report) | r20, sign-off `clocks`, `scripts/clock_report.tcl` |
| Clock insertion delay and skew | reported | `core_clk` 313.6 ps at SS with 61.3 ps of skew, `ring_clk` 104.7 ps with 5.3 ps | r20, `scripts/clock_report.tcl` |
| Utilization | 55% at floorplan | 54.70% at floorplan, 60.52% routed | r20, floorplan report and `scripts/check_layout.py` |
| SLVT share of cells | <= 28% | 10.07% (10,673 of 105,997 cells) | r20, `scripts/check_layout.py` |
| Grid track share M6 / M7 | <= 15% / 25% | 11.25% / 21.79% of tracks | r20, `scripts/check_layout.py` |
| Static IR drop per rail | <= 3% | **10.03% on VDD**, **10.78% on VSS** | r20, sign-off `ir` |
| Shapes on M8, M9 and their vias | none | none in the database or the GDS | r20, `scripts/check_layout.py`, `scripts/check_gds.py` |
| DRC, LVS, antenna, routing | clean | DRC and routing pass, LVS passes by tracing (the kit has no LVS deck), antenna not applicable (no antenna rules) | r20, sign-off `drc`, `lvs`, `antenna`, `routing` |
| Power at TT, `workload` run | reported | 113.29 mW: Liberty groups 55.29 mW (internal 42.69, switching 10.51, leakage 2.09) plus 58.00 mW that sign-off adds for the 14 macros (estimate) | r20, sign-off `power` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | r20, sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.68% of lines, 99.58% of branches | r20, sign-off `coverage` |
| Die outline | 1.5:1, goal 36,275 um2 | 232.200 x 156.060 um (36,237.1 um2) | r20, sign-off `goals` |

## Status

The design is not signed off: static IR drop is about three times its limit, so no
release passes the release bars. Release 1.4 is this commit's content; its figures come
from run r20 (runs/r20_release14/record.rst).

| Release | Database | Whole sign-off | Release run |
|---|---|---|---|
| 1.4 (this commit's content) | run r20: whole flow from the RTL with ECO 1 and the ring access changes | SIGNOFF OPEN, 27 passing, only `ir` open | not run |
| 1.3, functional ECO 1 (commit 8a1ffa5, tag `v1.3`) | run r19: ECO on release 1.2's routed database | SIGNOFF OPEN, 28 passing, only `ir` open | SIGNOFF FAIL on `ir` alone, 29 passing |
| 1.2 (commit 0cac9ca, tag `v1.2`) | run r15, repeated stage by stage by run r19 | SIGNOFF OPEN, only `ir` open | SIGNOFF FAIL on `ir` alone (r15) |
| 1.1 (commit e5b0783, tag `v1.1`) | run r14 | SIGNOFF OPEN (`ir`, `mutants`) | SIGNOFF FAIL |
| 1.0 (commit c02175c, tag `v1.0`) | run r13 | SIGNOFF FAIL | SIGNOFF FAIL |

Release 1.4 holds functional ECO 1 in its RTL. `CAL_SWAP` names the calendar copy to
make active, so a swap frame that the ring master sends again changes nothing, and a
core reset ends a ring access in error exactly when it comes before the core withdraws
its acknowledge (Interface document, section 5.1). Software must write `CAL_SWAP` with
bit 1 set to the standby copy (integration notes, section 10).

Open (all in `signoff/pending`, or listed here):
- Static IR drop of 10.03% on VDD and 10.78% on VSS against 3%. Feed rows inside the
  outline at most 38.9 um apart are needed (integration notes, section 3).
- Setup at SS (+8.8 ps) and hold at FF (+0.6 ps) leave far less margin than release
  1.2's +14.0 and +10.3 ps; the chip's flat timing may need hold margin at the block's
  ports (hand-off report, section 5).
- The split stage kept none of its 25 trial buffers in run r20, and its trials moved the
  worst slack at another endpoint while undone; not traced (run r20's record, section 2).
- Mutant survivors 1, 7 and 94 show at no port; the bars allow for them.
- `flow/vt_swap.tcl` finds cells by database name and so skips registers; the
  `regswap` stage covers the last paths.
- No spare cells, so no metal-only ECO is possible (integration notes, section 10);
  `-min_access_points 2` against DRT-1231 on routed ECOs is not applied either.
- Clock nets get double spacing at the default width (run r05's record, section 2).
- Attempt 1 of the grid was not confirmed alone on a routed design (run r09).
- `scripts/check_floorplan.py` reads flow settings by pattern (a reformatted line
  fails it rather than passing it).
- The placer's second timing-driven pass crashes (signal 8), so placement makes one.
- Run r16's two routing sessions repaired one database differently; not traced.
- The release run of release 1.4 was not made (only the whole sign-off).

Closed:
- Named-copy swap requests, and one outcome of a ring access across a core reset, in
  the specification, interface, model, RTL, bench (`swap_twice`, `swap_ring_reset`)
  and `make ring_order`.
- Functional ECO 1's behaviour (an arrival at a full queue is dropped whatever the
  bank's reads) in the RTL, with the bench run `full_collision`.
- RTL and its twelve-run testbench against the Python reference model; `bench`,
  `coverage`, `mutants` and the four-state reset.
- Flow from RTL to GDS under make: run r20's first `make final` from a clean `build/`
  took 3 h 5 min on 15 cores.
- CI passed in a fresh clone with an empty HOME at commit 1b4be4c in 14.8 min (886 s),
  beside run r20's ECO stage (runs/runs.rst, section 2.6).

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
make signoff       # the whole sign-off run with the project's checks (SIGNOFF_FLAGS=--record renews runs/signoff.csv, SIGNOFF_JOBS sets its cores)
make ring_order    # ring read outcome across a core reset with one synchronizer a ring cycle late
make ci            # the test command of CI
make model         # regenerate tests/cases from the reference model
```

The test command is `.ci/run`, which runs `make -j2 ci`: sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the model's
self-check, the project checks' self-test and `make ring_order`, beside
the flow through global placement and legalization (`build/ci/3_ci.odb`),
`signoff run --early` on that database and `scripts/check_floorplan.py`.

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the macro simulation models |
| `model/` | Python reference model and the case generator |
| `tests/` | generated traffic cases and the project's own test benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, synthesis, OpenROAD stages, grid analysis, GDS stream |
| `scripts/` | the project's own checks |
| `eco/` | functional ECO 1 of release 1.3 (patch, design file, stage scripts, sign-off configurations, bank probe), run at commit 8a1ffa5 |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, hand-off report, design review |
| `runs/` | run table, run records and pictures |
