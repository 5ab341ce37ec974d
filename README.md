# Pastoral-OTC

Pastoral-OTC is the confidential-computing translation checker of one GPC of a data-center GPU
MMU. Each translation from the L2 TLB stage is looked up in a four-way page TLB (four
`fakeram_256x64` macros) and a 24-entry large-page TLB. The owner of its 64 KB physical granule
comes from a four-way ownership cache (four more macros), and the check stage compares owner
and requester before the request leaves east with its physical address and encryption key ID,
or with a fault. Misses wait in a 12-entry miss queue served by a page-table walker and an
ownership walker over one 256-bit sector read port. The ownership side runs on the switched
supply VDD_CC in its own fenced region. The block is one flat ASAP7 level at 1.06 GHz (SS).

![Placed layout](runs/placed_d1.png)

The picture is the placed database of run D1 (the two-step legalization of `b24debf` on the RTL
of `c31f025`, depth 12, the outline for 53%). The PD_CC region (cells in cyan) with the four
ownership macros in one row is east of centre, and the four page-TLB macros stand in two facing
columns in the west half.

## Status

The block is **not signed off**. Closed: the trial netlist and its placement (issue 2), with
placed timing at SS within the specification's 5% (D1). Open: the first full pass and sign-off
(issue 3), whose misses are listed below. The RTL is **frozen at `c31f025`**, the RTL of every
run from P7 on: a later RTL change needs a reason from a report, a review or a failing test.

The flow runs from RTL to GDS (`make final`, with an ECO stage after detailed routing), but
detailed routing has not yet finished on the full block in the time of a session. With the
flow of `bf6a3c2` (F5R) it left 20,819 violations after its first pass and 3,010 after its
second, against 23,161 and 3,831 with the flow of the first full pass (F3D), and F5R was
stopped there to leave time for sign-off. With the M5 straps moved onto the M3 track grid
(`6c4d9cb`, F6R) the first pass left 17,640. The latest whole sign-off run, SO2 on F5R's layout,
passes 21 checks, among them the RTL-to-netlist match, the gate-level bench, equivalence,
crossings and IR. Setup misses by 19.9 ps at SS on six endpoints and hold by up to 38.2 ps,
since the ECO stage has not yet run on a finished layout; the clock's port skew and slew, three
unbuffered scan inputs, and DRC, routing and LVS from the unfinished routing stay open. Each
figure below names its run, and the run table (Runs, in `runs/`) gives each run's commit.
Every check that is not met stands in `signoff/pending` with its figure or reason.

| target | limit | measured | run |
| --- | --- | --- | --- |
| hit throughput, sustained hits | at least 1000 per 1000 cycles | 1000 in both modes | B3 |
| hit latency, west to east | at most 7 cycles | 6 in both modes | B3 |
| bench runs | all pass | 10 of 10 | B3 |
| coverage | 90% of lines and branches | 99.88% of lines, 99.86% of branches | C1 |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | 27 of 30, 18 of 20 | B4 |
| protocol models | no error | pipeline model 7,847,018 states (M2), message model as in M1 | M1, M2 |
| cells at synthesis | about 50,000 placed | 58,180 at the first synthesis (depth 16, S1); 51,474 at depth 12 | S1, S4 |
| placed cells | about 50,000 | 51,214 and 8 macros at depth 12 (`make check-size`) | D1 |
| setup WNS at SS, placed, ideal clocks | about -47 ps or better | -19.2 ps, TNS -0.038 ns | D1 |
| stage paths of R11, placed | named | stage 2 into the ownership macros +32.0 ps, stage-4 way compare +177.5 ps, stage-4 results through the clamps +293.8 ps | D1 |
| utilization | 53% | 53.30% (`make check-utilization`) | D1 |
| SLVT share | at most 28% of cells | 7.9%, 4,066 of 51,214 (`make check-slvt`) | D1 |
| setup WNS at SS after the clock tree and its repair | 0 | 0.0 ps | F3 |
| hold WNS at FF after the clock tree and its repair | 0 | -50.2 ps, 6,522 hold buffers | F3 |
| setup WNS at SS / hold WNS at FF after global routing and its repair | 0 | -5.9 ps / +0.7 ps, 7,339 hold buffers in all | F3 |
| the same, with the flow of `1f293ac` | 0 | -21.9 ps (the region gate's test enable) / +5.1 ps, 2,369 hold buffers, 56,756 instances | F4 |
| the same, with the flow of `bf6a3c2` | 0 | -87.7 ps (the region gate's test enable) / +5.0 ps, 1,320 hold buffers, 55,939 instances | F5 |
| global routing overflow | none | 0 (M2 44.2%, M3 44.5% of capacity) | F3 |
| detailed routing | no violations | 23,161 after the first pass, 3,831 after the second (62 minutes on 11 threads); stopped in the third | F3D |
| detailed routing, flow of `bf6a3c2` | no violations | 20,819 after the first pass, 3,010 after the second (75 minutes on 14 threads); stopped there | F5R |
| detailed routing, flow of `6c4d9cb` | no violations | 17,640 after the first pass; stopped there | F6R |
| setup WNS by sign-off, func_cc_on / func_cc_off / scan_shift | 0 | SS: -19.9 / -19.9 / +244.4 ps; FF: +234.6 / +234.5 / +570.7 ps | SO2 |
| hold WNS by sign-off, func_cc_on / func_cc_off / scan_shift | 0 | SS: -38.2 ps in each; FF: -18.2 / -18.3 / -18.2 ps (no ECO) | SO2 |
| static IR drop by sign-off | 2.4% at the workload's power | VDD 1.16%, VDD_CC 0.51%, VSS 2.34% (67.8 mW) | SO2 |
| clock port skew at SS / clock slew at TT | 47 ps / 60 ps | 85.8 ps / 88.2 ps | SO2 |
| equivalence, synthesized to final netlist | equal | passes (with `scan_en` low) | SO2 |
| RTL to final netlist | matched | passes; 46 of 34,038 points rest on random cycles | SO2 |
| DRC | clean | 50 violations of 7 rules in the deck's windows, from unfinished routing | SO2 |
| LVS | clean | 61 shorts, from unfinished routing | SO2 |
| bench on the synthesized and final netlists | all pass | passes | SO2 |
| unread inputs and constant outputs | each listed with its reason | 82 ignored input bits and `mem_req_id[2]` listed; passes | SO2 |
| cells, final | about 50,000 | 55,944 and 8 macros (`make check-size`) | F5R |
| utilization, final | 53% | 55.71% (`make check-utilization` fails) | F5R |
| SLVT share, final | at most 28% of cells | 9.5%, 5,330 of 55,944 (`make check-slvt`) | F5R |
| netlist simulations on the final netlist | pass | scan flush, four-state reset, VDD_CC off/on/off and BIST pass | F5R |

B3 is the bench of `make test` on a clean clone of `0b927f3`, C1 is `signoff run --only coverage`
at `4a355bf`, B4 is `--only mutants` at `2cc83dc`, and M2 is `make model` at `0b927f3`. S5
(`--only structure`, `b187e63`) and G2 (`--only gatesim`, `eb089ba`) ran on F3R's layout; N1
(`--only rtl`, `053347f`) on a fresh synthesis and its floorplan database. B5 (`--only
bench,coverage,mutants` at `2af00a5`) repeats B3, C1 and B4 after the bench change: 1000 hits
per 1000 cycles, latency 6, 99.88% of lines, 99.86% of branches, 27 of 30 and 18 of 20 mutants.

What is open:

- Detailed routing (issue 3). The router has not finished on the full block in any run. After
  two passes F5R left 3,010 violations: 1,155 on M3 against a supply net, and about 1,000 on M2
  between signal wires, half of them end-of-line keep-out. The M5 straps stood off the M3 track
  grid, so the M3 pad of each via stack left 15 nm (VDD) or 3 nm (VSS) to a wire on the next
  track, where 18 nm is needed. F6 (merged as `6c4d9cb`) puts the straps on that grid: its
  first routing pass left 17,640 violations against F5R's 20,819, with M3 spacing down from
  2,684 to 729 (F6R). Its second pass, the router's end and IR on the moved straps are not yet
  measured. With the four pin-dense cells (AO221, OA33,
  OA222, AO32) left out of synthesis, the chains grouped and the padding of F5, the first pass
  left 10% fewer violations than F3D's.
- Sign-off SO2 on F5R's layout: setup misses by 19.9 ps at SS on 6 endpoints (the ownership
  cache's replacement read), hold by up to 38.2 ps at SS and 18.2 ps at FF on 84 to 152
  endpoints, 13 pins over the slew limit, three scan inputs without an input buffer, the
  clock's port skew (85.8 ps against 47) and clock slew at TT (88.2 ps against 60), and DRC,
  routing and LVS from the unfinished routing. Every item stands in `signoff/pending`. The ECO
  stage (`make eco`) repairs slew, setup and hold after routing; it was tried on F3R's database
  with its routing step skipped (E0) and has not yet run on a finished layout.
- Clock tree. The registers behind each of the 170 clock gates are scattered over the core, so
  gated leaf nets reach up to 107 um from their buffer (the clock slew miss) and the groups'
  arrivals spread over about 60 ps at FF, which drives the port skew miss and, with chains in
  location order, most hold buffers. The clock-gate balance (`flow/clock_balance.tcl`, F3)
  moves each group's mean to the ungated median, and grouped chains (F4) avoid most
  crossings between groups; the spread inside the tree is still open.
- Utilization after routing, 55.71% on F5R against 53 +- 2% (57.18% on F3R). The hold buffers
  fell from 7,339 (F3) to 1,320 (F5) with the chains grouped by clock gate and the smaller
  hold margin.
- Placed timing (issue 2) is met within the specification's 5%: P7 lost 213 ps in the stock
  legalizer, which packs a fence's cells from its corners as soon as one of them finds no
  site in its window. The two-step legalization (`flow/cc_legalize.tcl`, run D1) keeps every
  cell near its global placement, and the same RTL places at -19.2 ps. The two worst paths
  are the read of the 256-set replacement state in the ownership cache.
- Three mutants survive that no test of the ports can reach (the parity counter's high bits,
  the verdict key's reset value and the region clock gate's test enable), and the control draw
  leaves the power sequencer's UP_RESET decode and the replacement touch.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages to GDS, each rerun when the content of its inputs changes; `eco` repairs slew, setup and hold on the extracted routed database and routes the changed nets again (`flow/eco.tcl`) |
| `make signoff` | the whole flow, the sign-off, and the project's own checks and hand-off views |
| `make check-slvt`, `check-utilization`, `check-size` | SLVT share, utilization and outline, cell count of a database (`ODB=`) |
| `make scan-flush`, `x-reset`, `x-power`, `bist-netlist` | Icarus runs of a netlist (`NETLIST=`): scan shift through all chains, reset from unknown, VDD_CC off, on and off, BIST on all eight macros |
| `make handoff` | GDS, netlists, UPF, LEF, SPEF, Liberty at SS and FF, SDC by mode, drop maps of VDD and VDD_CC |
| `make report`, `make ir`, `make image` | placed paths (with the stage-2 and stage-4 paths), static IR estimate, layout picture |
| `make model` | the two Murphi models (outside CI) |

Build results go to `build/`. On a clean clone of `6c4d9cb`, `make test` (as CI runs it) passed in 18 minutes.
