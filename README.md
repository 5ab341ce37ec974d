# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Routed layout](runs/routed_f16.png)

The picture is the routing view of run F16v's final report (flow and RTL of `0c5cfc7`, final
stage of `6df1c09`) at the fixed outline (die 236.52 x 120.42 um), scaled to 921 pixels wide
(`convert -resize 921x` of the final report's `final_routing` picture). The four ownership
macros stand in one row inside PD_CC, east of centre, and the four page-TLB macros in two
facing columns in the west half.

## Status

The block is **not signed off**, and release 1.0 is not made. Closed earlier: the trial netlist
and its placement, and the first full pass to GDS with a whole sign-off run in every mode. The
RTL froze at `c31f025` and changed once after that, at `0c5cfc7`: the sector port clears an
outstanding-table bit from its own response decode, which has the same next state in every
cycle and took the `mem_rsp_id` compare off the hold-critical registers (probe H1). Runs F16
on use it.

Figures below come from run SO10, `make signoff FLOW_VARIANT=rel ECO=0` at commit `6df1c09` on
layout F16v (F16 routed clean from `0c5cfc7`, and the threshold-voltage ECO of the final stage),
unless the row names another run. SO10's last line was SIGNOFF FAIL with 25 checks passed:
slack and electrical are open, and `clocks` passed every item but failed its pending row, which
had become stale; the row is gone since, and `signoff run --only clocks` on the same layout
with it gone (SO10c) passed 24 of 24 items. Each figure names its run, the run table (Runs, in
`runs/`) gives each run's commit, and every check that is not met stands in `signoff/pending`
with its figure.

Done since that first pass (the open items below say what is still missed):

- The outline of the limits (core 232.20 x 116.10 um), with F16v's final database at 53.73% of
  the core.
- The clock tree: gates move to their registers, scattered gates are copied, SRAM clock pins get
  their own buffers, and the tree's buffers are kept out of timing repair from global routing on.
  In SO10 clock-pin slew is 32.6 ps and port skew 39.1 ps at SS, within 60 and 47.15 ps.
- Hold on the `mem_rsp_id` inputs (SO7: -90.1 ps): mended by the RTL change above, with the
  flow's hold repair then reaching +10.4 ps at global routing (F16).
- Setup (SO8: -15.9 ps) and port skew (SO8: 48.0 ps): mended by the threshold-voltage ECO of the
  final stage (`flow/eco_vt.tcl`), which swaps cells between RVT, LVT and SLVT. The flavors share
  one outline and pin layout, so no wire changes and no route is needed.
- Scan chains ordered by placement, and the `test_mode` gate on each region chain's `scan_out`.
- Hold is repaired at SS, TT and FF, and the stage keys follow content, not dates.
- Tests: the parity run catches mutant 0, the replacement test mutant 106 and the arbitration
  phase of the `backpressure` run mutant 20 (28 of 30 and 19 of 20 caught); the other survivors
  are argued in the specification's Verification section.
- Hand-off: 17 views with their check, a UPF check against the final netlist, and the
  integration notes.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | SO10 |
| hit latency, west to east | at most 7 cycles | 6 in both modes | SO10 |
| bench runs | all pass | 15 of 15 items | SO10 |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | SO10 |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 28 of 30, 19 of 20 | SO10 |
| protocol models | no error | pipeline model 7,847,018 states (M2), message model as in M1 | M1, M2 |
| cells, final | about 50,000 | 57,720 and 8 macros (`make check-size`) | F16v |
| utilization, final | 53 +- 2% | 53.73% (14,486.0 um2 of cells and macros) | F16v |
| die area | 28,300 to 28,700 um2 | 28,481.7 um2 (236.52 x 120.42 um) | F16v |
| global routing overflow | none | 0 (M2 45.6%, M3 46.1%) | F16 |
| detailed routing | no violations | 0 after seven passes (18,352 after the first) | F16, SO10 |
| setup WNS by sign-off, every mode | 0 | met: +13.1 ps at SS | SO10 |
| hold WNS by sign-off, every mode | 0 | SS -3.9 ps, TT -4.6 ps, FF -6.7 ps on 1 or 2 endpoints (`scan_in[0]` into a chain head) | SO10 |
| slew at SS | 0.32 ns | 61 pins over at SS (53 at TT, 84 at FF), worst 0.366 ns at the scan enables of copied clock gates | SO10 |
| clock port skew / clock slew | 47.15 ps / 60 ps | SS 39.1 ps, TT 36.0 ps, FF 33.5 ps / 32.6 ps | SO10 |
| static IR drop by sign-off | 2.4% at the workload's power | VSS 2.18%, VDD 1.13%, VDD_CC 0.50% (67.4 mW) | SO10 |
| supply connection, routing, DRC, LVS, equivalence, RTL to final netlist, crossings, gate-level bench | pass | all pass | SO10 |
| SLVT share, final | at most 28% of cells | 8.61%, 4,969 of 57,720 (`make check-slvt`) | F16v |
| netlist simulations on the final netlist | pass | scan flush, four-state reset, four-state power sequence and BIST on all eight macros pass, with their spoiled cases | SO10 (layout checks of `make signoff`) |
| hand-off views and UPF | complete | 17 views, `make check-handoff` and `make check-upf` pass with their spoiled cases; drop maps from SO10's IR results | F16v, SO10 |

What is open:

- Hold on `scan_in[0]` into the scan input of `u_large_tlb.base_q[19][5]`, the head of a chain
  (SO10: -6.7 ps at FF). The three hold buffers on that path are RVT already, so no flavor swap
  slows them; its setup slack is 330 ps, so a delay cell at the pin would mend it, which needs a
  new route. Swapping them for HB2xp67, a hold buffer of the same outline, met that endpoint but
  left two nets open, since the output pins differ (SO11, taken back). A second endpoint,
  `u_cc.u_own_cache.scan_clear_q`, then misses by 1.2 ps at FF on two RVT gates.
- Slew on long nets of many loads (61 pins at SS), mostly the scan and clock enables of copied
  gates. The ECO's swaps to SLVT left them over; stronger drivers or buffers need a new route.
- The ECO with new cells: OpenROAD's router takes up the whole die again even inside its own
  process (F15: 167 violations at 30% of its first pass), so such an ECO costs a full route.
  The Makefile leaves it off (`ECO=0`), and the threshold-voltage ECO of the final stage is the
  ECO that reaches the layout.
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes; with `ECO=1`, `route` ends with the ECO with new cells (`flow/eco.tcl`), which repairs slew, setup and hold on the extracted layout in the router's own session and routes the changed nets again (off by default, see the open items); `eco` adds fill; `final` starts with the threshold-voltage ECO (`flow/eco_vt.tcl`, found in its own session by `flow/eco_vt_run.tcl`), which swaps cells between RVT, LVT and SLVT for setup, hold, slew and port skew and keeps every wire |
| `make signoff` | the whole flow, the sign-off with `--record`, and the project's own checks and hand-off views; `FLOW_VARIANT=name` builds and signs off a variant of its own |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist`, `sim-cases` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off with hit latency and throughput in each phase, BIST on all eight macros, and the spoiled cases of these runs |
| `make handoff`, `check-handoff`, `check-upf` | GDS, netlists with and without physical cells, UPF, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, SDC by mode, drop maps of VDD, VDD_CC and VSS; their check; the UPF read against the final netlist |
| `make report`, `make ir`, `make image` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. On a clean clone of `7dd00cc`, `make test` (as CI runs it) passed in
13 minutes (804 s). The commits after it change documents only.
