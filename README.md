# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Routed layout](runs/routed_fe6.png)

Release 1.2's routing (FE6, die 236.52 x 120.42 um), the routing view of its final report scaled
to 640 pixels wide (`convert -resize 640x`). The four ownership macros stand in one row inside
PD_CC, east of centre, and the four page-TLB macros in two facing columns in the west half.

## Status

| release | commit | `make signoff` run | result |
| --- | --- | --- | --- |
| 1.0 | `698f968` | SO13 on F17v (`77d3053`), and from an empty `build/` on F17w in FE1 (SO14), FE3 and FE4 | signed off: SIGNOFF PASS (SO13, 28 passed), with the release bars in SO13r and in every rebuild, every project and hand-off check passing |
| 1.1 | `243fda0` | FE4, from an empty `build/`, 4 h 02 min, exit 0 | not signed off: SIGNOFF PASS for 1.0's level, SIGNOFF OPEN for the ECO's level with only the `equiv` tool row open |
| 1.2 | `0295ceb` | SO21 at `0295ceb` on FE6's build, 34 min, exit 0; FE6 from an empty `build/` at `e597b4a`, 3 h 26 min | signed off: SIGNOFF PASS (SO21, 28 passed) with the release bars, every project and hand-off check passing |

Release 1.2 is a base-layer release at 1.0's outline. Its RTL holds 1.1's function, with the
blocked flag and the verdict key rid of the logic that no port can observe, and `ID` reads
0x4F54_4303 (Pastoral-OTC specification, Check stage and Releases). 970 spare cells stand in 48
clusters, placed and held before global placement (specification, Spare cells). Power and static
drop are taken over the workload's sustained stream, from its first to its last accepted
request, and the run fails if any 1000 cycles of that window carry fewer than 1000 requests (B10;
WC1 shows the check failing on a window that takes in the warm-up).

FE6 is `make signoff FLOW_VARIANT=rel NUM_CORES=12` in a clean clone of `e597b4a` as a new user,
from an empty `build/` (run record: Release 1.2 first full flow). Detailed routing reached 0
violations after seven passes in 2 h 05 min. Its sign-off (SO19) passed every check but
`record`, which failed only because `runs/signoff.csv` held release 1.0's figures; every project
check, netlist simulation, hand-off view and their spoiled cases passed, and `make` exited 2 for
`record` alone. SO20 (`signoff run signoff/pastoral_otc.toml -D variant=rel --record` on FE6's
layout) ended SIGNOFF PASS with 27 passed and wrote 1.2's figures into `runs/signoff.csv`,
committed at `0295ceb`. SO21, `make signoff FLOW_VARIANT=rel NUM_CORES=12` at `0295ceb` as a new
user on FE6's build, reran no flow stage and ended:

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pastoral_otc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with every project check, netlist simulation, hand-off view, UPF check and spoiled case passing
and `make` exiting 0. The 1.2 figures in this README are SO19's, which SO21 repeats (setup, hold,
power, drop, cells, port skew and clock slew read alike): FE6's layout, built at `e597b4a` and
signed off at `0295ceb`. CI26 (`make test` on a clean clone of `0295ceb`, as CI) passed in
1037 s.

Open items:

- No `make signoff` from an empty `build/` has run at `0295ceb` itself. Between `e597b4a` and it
  only documents, run records, the drop estimate's script (`scripts/ir_estimate.tcl`, which no flow
  stage reads) and `runs/signoff.csv` changed, so every stage key is FE6's, and SO21 reran none.
- VSS's static drop over the sustained stream is 2.33% against 2.4% (SO19), 0.07 points from the
  limit, at the macros' estimated power. A map with four VSS sites lowers it to 1.96% but takes
  VDD to 3.31% in the east strip (PW4), so the map stays (run record: Power over the sustained
  stream).
- `equiv` on 1.1's ECO leaves 11 registers of the ownership lookup undecided in every try (EQ1 to
  EQ4, SO18, FE4). It stays a `tool:` row in `signoff/pending` at `243fda0`, where `make
  check-eco-cec` proves the next states of all 94 registers of `u_cc.u_own_resolve` equal by BDD
  in its place.
- Mutants 25 and 99 survive sign-off's draw on the RTL and are caught only by netlist cases (MP1
  to MP4, and on FE6's final netlist in its `make signoff`). A bench run that plants a bad-parity
  ownership word before a core reset in test mode could catch 25 on the RTL; it has not been
  written.
- The ECO stage's insertion of spares into a routed layout (SD1 to SD5) has not reached a clean
  routing check. Release 1.2 does not use it.
- SRAM timing and power rest on the macros' typical-only Liberty with a 10% derate on delay, so
  every path that touches a `fakeram_256x64`, and the macros' share of power (51.95 of 70.81 mW
  in SO19), is an estimate.
- The RTL freeze of 1.2 is not declared in the specification.

## Targets

| target | limit | 1.0, F17w (SO14) | 1.2, FE6 (SO19) |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | 1000 in both modes |
| hit latency, west to east | at most 7 cycles | 6 in both modes | 6 in both modes |
| bench runs | all pass | 15 of 15 items | 16 of 16 items |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | 99.88% of lines, 99.86% of branches |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| cells, final | about 50,000 | 57,774 and 8 macros | 59,830 with 970 spares, and 8 macros |
| utilization, final | 53 +- 2% | 53.79% | 54.56% (54.16% without spares) |
| die area | 28,300 to 28,700 um2 | 28,481.7 um2 (236.52 x 120.42 um) | the same outline |
| detailed routing | no violations | 0 after eight passes | 0 after seven passes |
| setup / hold WNS by sign-off, every mode | 0 / 0 | +11.83 ps at SS / +4.7 ps at FF at the worst | +15.18 ps at SS / +3.17 ps at FF at the worst |
| slew, clock port skew, clock slew | 0.32 ns, 47.15 ps, 60 ps | 0 pins over, 42.0 ps, 32.8 ps | 0 pins over (worst 0.276 ns), 42.4 ps, 46.9 ps |
| static IR drop by sign-off | 2.4% at the power of the sustained checked stream | VSS 2.18%, VDD 1.13%, VDD_CC 0.50% at the whole run's average (67.4 mW), not over the stream | VSS 2.33%, VDD 1.19%, VDD_CC 0.54% over the stream (70.81 mW); 2.19%, 1.18%, 0.50% over the whole run (67.95 mW, PW3) |
| supply connection, DRC, LVS, equivalence, RTL to final netlist, crossings, gate-level bench | pass | all pass | all pass |
| SLVT share, final | at most 28% of cells | 8.59% | 7.64% (4,498 of 58,860, spares aside) |
| netlist simulations, hand-off views, UPF | pass | all pass with their spoiled cases | all pass with their spoiled cases |

## Rebuilding a release

Each release is rebuilt from its commit in a checkout of its own with an empty `build/`, as a
new user:

    git clone <repository> pastoral_otc && cd pastoral_otc && git checkout COMMIT
    env -i PATH="$PATH" FLOW_HOME="$FLOW_HOME" PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" \
      make signoff FLOW_VARIANT=rel NUM_CORES=12

At `0295ceb` it builds release 1.2 with the stage keys of `e597b4a`, where FE6 took 3 h 26 min
from an empty `build/`, and signs it off with the release bars as SO21 did on FE6's build; no run
from an empty `build/` was made at `0295ceb` itself. At `243fda0` it builds release
1.0 from synthesis (layout F17w), signs it off with the release bars, runs the 1.1 ECO on it and
signs off the ECO's level (4 h 02 min in FE4, 3 h 57 min in FE3). At `698f968` it builds and
signs off release 1.0 alone. No run from an empty `build/` was made at that commit, whose
threshold-voltage ECO made 81 to 85 swaps on the same routing from session to session (run
record: Repeatable threshold-voltage ECO), so `243fda0` is the repeatable way to F17w.

Detailed routing takes about 40 to 43 GB of the machine's 47, so nothing heavy may run beside
it; FE5's routing, beside other jobs, took more than twice FE6's. `lock` is not applicable in a
checkout without the locked folder beside it.

## Commands

| command | what it does |
| --- | --- |
| `make test` | CI: `signoff run --only lock,design,bench,coverage,mutants` and `make x-power-rtl` beside the flow through placement, the floorplan check (spares included), the layout checks' spoiled cases and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes, where `eco` adds fill and `final` starts with the threshold-voltage ECO (`flow/eco_vt.tcl`, run by `flow/eco_vt_run.tcl`), which swaps cells between RVT, LVT and SLVT for setup, hold, slew and port skew and keeps every wire |
| `make signoff` | the whole flow, sign-off with the project's own checks beside it and the hand-off views after it; `FLOW_VARIANT=name` builds and signs off a variant of its own |
| ECO targets | the ECO stage (`flow/eco`) |
| `make check-floorplan`, `check-floorplan-cases` | the floorplan and scan check on the placed design, and its spoiled cases |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist`, `sim-cases` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off with hit latency and throughput in each phase, BIST on all eight macros, and the spoiled cases of these runs (mutants 25 and 99 among them) |
| `make x-power-rtl` | the power sequence of `x-power` on the RTL as Yosys elaborates it |
| `make window-case` | the workload run with its power window started at the warm-up, which must fail (outside CI) |
| `make handoff`, `check-handoff`, `check-upf` | GDS, netlists with and without physical cells, UPF, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, SDC by mode, drop maps of VDD, VDD_CC and VSS; their check; the UPF read against the final netlist |
| `make report`, `ir`, `image`, `early`, `depths` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture, `signoff run --early` on the placed database, placement at miss-queue depths 12 and 20 |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`, run records to `runs/` and the documents to `doc/`.

## Tools

The project needs the machine's `signoff` command, which is the sign-off. Besides it the flow uses
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), KLayout for the GDS, Verilator and Icarus Verilog, Python 3 with its
standard library (`$PYTHON_EXE`), GNU make and git. `make model` needs Debian's `rumur` and a C
compiler.
