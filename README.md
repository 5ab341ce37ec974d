# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Routed layout](runs/routed_f17.png)

The picture is the routing view of the final report of layout F17v (RTL of `0c5cfc7`, routing
of `e981f65`, final stage of `f6dc6a2`) at the fixed outline (die 236.52 x 120.42 um), scaled
to 640 pixels wide (`convert -resize 640x` of the final report's `final_routing` picture). The
four ownership macros stand in one row inside PD_CC, east of centre, and the four page-TLB
macros in two facing columns in the west half.

## Status

**Release 1.0** is commit `698f968`, the first whose README carries this paragraph. Its figures come from
run SO13, `make signoff FLOW_VARIANT=rel NUM_CORES=12` at commit `77d3053` on layout F17v, which
ended `SIGNOFF PASS pastoral_otc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record` and took 26 minutes on 2026-12-26 (21:02 to 21:28 UTC). The same
layout also passes sign-off's release bars: SO13r, `signoff run signoff/pastoral_otc.toml -D
variant=rel --release` at `77d3053` right after SO13, ended `SIGNOFF PASS pastoral_otc: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults` in 20 minutes, with `record`
passing against the `runs/signoff.csv` that SO13 wrote. The commits after `77d3053` change
documents and run records only.

Sign-off's checks that had nothing to judge, each with sign-off's own reason: `frozen` (the
configuration freezes nothing), `antenna` (the kit has no antenna rules), `rebuilt` (no committed
view is listed for rebuilding), `levels` (no macro is a hardened block with a GDS and no
netlist), `faults` (no project fault is listed), and in SO13 `record` (SO13 wrote
`runs/signoff.csv` with `--record`; SO13r compared against it and passed).

What SO13 rebuilt and what it took over: the stage keys of synthesis, floorplan, placement and
the clock tree at `77d3053` are those of run F16 (`make signoff` at `0c5cfc7` in a clean
checkout, from synthesis), and the route key is that of run F17 (`make route` at `e981f65` in a
clean checkout, global and detailed routing again). SO13's own `make signoff` therefore ran the
sign-off, the project's checks and the hand-off views on the final database that SO12 (`5afa70c`,
the same flow) had built; no stage was rerun from an empty build folder at `77d3053`. A rebuild
from an empty `build/` runs every stage: F16 took 171 minutes from synthesis to the hand-off
views on 12 threads, most of it in detailed routing, and the sign-off runs beside the project's
checks for about 25 minutes more.

Closed:

- The outline of the limits (core 232.20 x 116.10 um), with F17v's final database at 53.79%.
- Setup and hold in all three modes at SS, TT and FF: setup +11.9 ps at SS, hold +4.7 ps at FF
  at the worst (SO13). Global routing's repair gives the eight scan-chain heads a hold target of
  35 ps (probe G1: the head behind `scan_in[0]` lost 21 ps between global routing and
  sign-off on F16), and the threshold-voltage ECO of the final stage (`flow/eco_vt.tcl`) swaps
  cells between RVT, LVT and SLVT for setup, hold, slew and port skew without moving a wire.
- Slew: no pin over 0.32 ns in any mode or corner (worst 0.285 ns at FF). Global routing's
  repair keeps a 25% slew margin, which splits the high-fanout nets that routing had taken over
  the limit (G1; SO10 had 61 pins over at SS).
- The clock tree: gates move to their registers, scattered gates are copied, SRAM clock pins get
  their own buffers, and the tree's buffers are kept out of timing repair from global routing on.
  Clock-pin slew 32.8 ps and port skew 42.0 ps at SS, within 60 and 47.15 ps.
- IR drop: VSS 2.18%, VDD 1.13%, VDD_CC 0.50% at 67.4 mW, within 2.4%.
- Detailed routing with no violation, LVS, DRC, the grid, equivalence from RTL to the final
  netlist, crossings, the gate-level bench, bench, coverage and mutants.
- Netlist simulations on the final netlist (NS6): scan flush through all eight chains, the
  four-state reset, the four-state VDD_CC off, on and off sequence with hit latency and
  throughput in each phase, and BIST on all eight macros, each with its spoiled case.
- Hand-off: 17 views with their check, the UPF read against the final netlist, and the
  integration notes.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | SO13 (`77d3053`) |
| hit latency, west to east | at most 7 cycles | 6 in both modes | SO13 (`77d3053`) |
| bench runs | all pass | 15 of 15 items | SO13 (`77d3053`) |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | SO13 (`77d3053`) |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 28 of 30, 19 of 20 | SO13 (`77d3053`) |
| protocol models | no error | pipeline model 7,847,018 states (M2), message model as in M1 | M1 (`a932b43`), M2 (`0b927f3`) |
| cells, final | about 50,000 | 57,774 and 8 macros (`make check-size`) | SO13 (`77d3053`, F17v) |
| utilization, final | 53 +- 2% | 53.79% (14,500.7 um2 of cells and macros) | SO13 (`77d3053`, F17v) |
| die area | 28,300 to 28,700 um2 | 28,481.7 um2 (236.52 x 120.42 um) | SO13 (`77d3053`, F17v) |
| global routing overflow | none | 0 (M2 45.6%, M3 46.1%) | F17 (`e981f65`) |
| detailed routing | no violations | 0 after eight passes (18,473 after the first) | F17 (`e981f65`), SO13 (`77d3053`) |
| setup WNS by sign-off, every mode | 0 | met: +11.9 ps at SS, +163.4 ps at TT, +228.9 ps at FF | SO13 (`77d3053`) |
| hold WNS by sign-off, every mode | 0 | met: +20.0 ps at SS, +13.9 ps at TT, +4.7 ps at FF | SO13 (`77d3053`) |
| slew, every mode and corner | 0.32 ns | 0 pins over, worst 0.268 / 0.271 / 0.285 ns at SS / TT / FF | SO13 (`77d3053`) |
| clock port skew / clock slew | 47.15 ps / 60 ps | SS 42.0 ps, TT 38.3 ps, FF 35.4 ps / 32.8 ps | SO13 (`77d3053`) |
| static IR drop by sign-off | 2.4% at the workload's power | VSS 2.18%, VDD 1.13%, VDD_CC 0.50% (67.4 mW) | SO13 (`77d3053`) |
| supply connection, routing, DRC, LVS, equivalence, RTL to final netlist, crossings, gate-level bench | pass | all pass | SO13 (`77d3053`) |
| SLVT share, final | at most 28% of cells | 8.59%, 4,961 of 57,774 (`make check-slvt`) | SO13 (`77d3053`, F17v) |
| netlist simulations on the final netlist | pass | scan flush, four-state reset, four-state power sequence and BIST on all eight macros pass, with their spoiled cases | NS6 (layout checks of SO13, `77d3053`) |
| hand-off views and UPF | complete | 17 views, `make check-handoff` and `make check-upf` pass with their spoiled cases; drop maps from SO13's IR results | SO13 (`77d3053`) |

What is open:

- The ECO with new cells after detailed routing (`flow/eco.tcl`, `ECO=1`): OpenROAD's router
  takes up the whole die again even inside its own process (F15: 167 violations at 30% of its
  first pass), so such an ECO costs a full route. The Makefile leaves it off (`ECO=0`), and the
  threshold-voltage ECO of the final stage is the ECO that reaches the layout; misses that need
  a new cell are met before detailed routing instead (F17).
- The clock-branch step of the threshold-voltage ECO (`f6dc6a2`) was tried on F16v's database
  (probe L1) and found nothing to do on F17; it has not yet mended a miss in a sign-off run.
- Mutants 16, 25 and 99 survive, with the argument for each in the specification's Verification
  section; the verdict key's reset (16) serves nothing and goes with the next change of the check
  stage.
- SRAM timing rests on the macros' typical-only Liberty with a 10% derate, so every path that
  touches a `fakeram_256x64` is an estimate.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes; with `ECO=1`, `route` ends with the ECO with new cells (`flow/eco.tcl`), which repairs slew, setup and hold on the extracted layout in the router's own session and routes the changed nets again (off by default, see the open items); `eco` adds fill; `final` starts with the threshold-voltage ECO (`flow/eco_vt.tcl`, found in its own session by `flow/eco_vt_run.tcl`), which swaps cells between RVT, LVT and SLVT for setup, hold, slew and port skew and keeps every wire |
| `make signoff` | the whole flow, the sign-off with `--record`, and the project's own checks and hand-off views; `FLOW_VARIANT=name` builds and signs off a variant of its own |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist`, `sim-cases` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off with hit latency and throughput in each phase, BIST on all eight macros, and the spoiled cases of these runs |
| `make handoff`, `check-handoff`, `check-upf` | GDS, netlists with and without physical cells, UPF, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, SDC by mode, drop maps of VDD, VDD_CC and VSS; their check; the UPF read against the final netlist |
| `make report`, `make ir`, `make image` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. On a clean clone of `5afa70c` (the flow of SO12 and SO13), `make
test` (as CI runs it) passed in 15 minutes (889 s). The commits after it change `signoff/pending`,
documents and run records only.
