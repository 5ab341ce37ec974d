# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Routed layout](runs/routed_f15.png)

The picture is the routing view of run F15's final report (flow of `62a3fbd` with the final stage
of `76a4963`, RTL of `c31f025`) at the fixed outline (die 236.52 x 120.42 um). The four
ownership macros stand in one row inside PD_CC, east of centre, and the four page-TLB macros in
two facing columns in the west half.

## Status

The block is **not signed off**, and release 1.0 is not made. Closed earlier: the trial netlist
and its placement, and the first full pass to GDS with a whole sign-off run in every mode. The
RTL is **frozen at `c31f025`**, the RTL of every run from P7 on.

Figures below come from run SO7, `make signoff FLOW_VARIANT=rel` at commit `76a4963` on F15's
layout, unless the row names another run. F15 routed clean, but it went to GDS without its ECO,
whose router took up the whole die again and was stopped. SO7 ended in SIGNOFF OPEN with 25
checks passed and slack, clocks and electrical open. Each figure names its run, the run table
(Runs, in `runs/`) gives each run's commit, and every check that is not met stands in
`signoff/pending` with its figure.

Done since that first pass (the open items below say what is still missed):

- The outline of the limits (core 232.20 x 116.10 um), with F15's routed database at 54.06% of
  the core.
- The clock tree: gates move to their registers, scattered gates are copied, SRAM clock pins get
  their own buffers, and the tree's buffers are kept out of timing repair from global routing on
  (F14's repair had swapped eleven of them to SLVT and skewed PD_CC's clock by 187 ps at SS).
  In SO7 clock-pin slew meets 60 ps at TT (48.7 ps) and port skew meets 47 ps at TT and FF.
- Scan chains ordered by placement, and the `test_mode` gate on each region chain's `scan_out`:
  the four-state power run on F15's final netlist passes.
- Hold is repaired at SS, TT and FF, and the stage keys follow content, not dates.
- Tests: the parity run catches mutant 0 and the replacement test mutant 106 (28 of 30 and 19 of
  20 caught); the other survivors are argued in the specification's Verification section.
- Hand-off: 17 views with their check, a UPF check against the final netlist, and the
  integration notes.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | SO7 |
| hit latency, west to east | at most 7 cycles | 6 in both modes | SO7 |
| bench runs | all pass | 15 of 15 items | SO7 |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | SO7 |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 28 of 30, 19 of 20 | SO7 |
| protocol models | no error | pipeline model 7,847,018 states (M2), message model as in M1 | M1, M2 |
| cells, final | about 50,000 | 58,658 and 8 macros (`make check-size`) | F15 |
| utilization, final | 53 +- 2% | 54.06% (14,573.6 um2 of cells and macros) | F15 |
| die area | 28,300 to 28,700 um2 | 28,481.7 um2 (236.52 x 120.42 um) | F15 |
| global routing overflow | none | 0 (M2 45.6%, M3 46.4%) | F15 |
| detailed routing | no violations | 0 after ten passes (18,828 after the first) | F15, SO7 |
| setup WNS by sign-off, func_cc_on / func_cc_off / scan_shift | 0 | SS: -10.1 / -10.1 ps / met, 3 endpoints (into an ownership macro's write enable), no ECO | SO7 |
| hold WNS by sign-off, every mode | 0 | SS -90.1 ps, TT -62.4 ps, FF -53.7 ps, 10 to 13 endpoints, all behind `mem_rsp_id`, no ECO | SO7 |
| slew at SS | 0.32 ns | 100 pins over, worst 0.552 ns at a copied clock gate's enable (no ECO) | SO7 |
| clock port skew / clock slew at TT | 47 ps / 60 ps | SS 69.1 ps (2 of 485 port registers over), TT 47.1 ps, FF 38.8 ps / 48.7 ps | SO7 |
| static IR drop by sign-off | 2.4% at the workload's power | VSS 2.19%, VDD 1.14%, VDD_CC 0.50% (67.8 mW) | SO7 |
| supply connection, routing, DRC, LVS, equivalence, RTL to final netlist, crossings, gate-level bench | pass | all pass | SO7 |
| SLVT share, final | at most 28% of cells | 9.1%, 5,332 of 58,658 (`make check-slvt`) | F15 |
| netlist simulations on the final netlist | pass | scan flush, four-state reset, four-state power sequence and BIST on all eight macros pass, with their spoiled cases | SO7 (layout checks of `make signoff`) |
| hand-off views and UPF | complete | 17 views, `make check-handoff` and `make check-upf` pass with their spoiled cases; drop maps from SO7's IR results | F15, SO7 |

What is open:

- Hold on the `mem_rsp_id` inputs (SO7). The input delays count from one reference register's
  clock arrival, and under the constraints' 5% derate the launch takes that register's early
  arrival and the capture the late one, with no common path to credit. The flow's repair saw
  these endpoints and added no buffer (RSZ-0064). Probe H1 shows that delay cells at the D pins
  mend the `rsp_id` registers, but two `outstanding` registers have less setup slack at SS than
  their hold miss, so their compare path must get shorter or the delay must go on the short
  branch alone.
- Slew at the enables of copied clock gates: each copy shares the original's enable net, which
  spans the copies' spread. Each copy needs its own enable buffer.
- Port skew at SS on two or three large-page TLB registers (69.1 ps against 47 ps).
- The ECO: OpenROAD's router takes up the whole die again even inside its own process, with new
  violations (F15: 167 at 30% of its first pass), so an ECO costs a full route. Until that is
  solved, each fix must be in place before detailed routing.
- Mutants 16, 25 and 99 survive, with the argument for each in the specification's Verification
  section; the verdict key's reset (16) serves nothing and goes with the next change of the check
  stage.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `pastoral_otc` |
| `tb/` | the self-checking top-level testbench and the project's macro model |
| `model/` | the reference model used by the bench, and the Murphi protocol models |
| `constraints/` | SDC for `func_cc_on`, `func_cc_off` and `scan_shift`, the flow SDC, and the UPF |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts over ORFS |
| `scripts/` | floorplan and scan check, layout checks, netlist simulations, hand-off views, IR estimate, reports |
| `signoff/` | sign-off configuration, coverage exclusions and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `tests/` | unit benches, the netlist bench, and the spoiled cases of the project's checks |
| `runs/` | the run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with its built-in
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, and Debian's `rumur` for `make model`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, the floorplan check, the layout checks and their spoiled cases, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes; `route` ends with the ECO (`flow/eco.tcl`), which repairs slew, setup and hold on the extracted layout in the router's own session and routes the changed nets again (`ECO=0` leaves it out); `eco` adds fill |
| `make signoff` | the whole flow, the sign-off with `--record`, and the project's own checks and hand-off views; `FLOW_VARIANT=name` builds and signs off a variant of its own |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist`, `sim-cases` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off with hit latency and throughput in each phase, BIST on all eight macros, and the spoiled cases of these runs |
| `make handoff`, `check-handoff`, `check-upf` | GDS, netlists with and without physical cells, UPF, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, SDC by mode, drop maps of VDD, VDD_CC and VSS; their check; the UPF read against the final netlist |
| `make report`, `make ir`, `make image` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. On a clean clone of `73aff70`, `make test` (as CI runs it) passed in
14 minutes (846 s). The commits after it change documents only.
